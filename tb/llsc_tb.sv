// Top-level testbench of llsc
`include "llsc_tb_model.sv"

module llsc_tb;

  llsc_bench bench = new();

  // run selection
  string test_name;
  int unsigned seed;
  real period_ns;
  real high_ns;
  real low_ns;

  // clocks and resets
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // tick and reprice streams
  logic tick_tvalid = 1'b0;
  logic tick_tready;
  logic [63:0] tick_tdata = '0;
  logic reprice_valid;
  logic reprice_ready = 1'b0;
  logic [63:0] reprice_data;

  // control interface
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [17:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [17:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  // test access, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  llsc dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .tick_tvalid(tick_tvalid),
    .tick_tready(tick_tready),
    .tick_tdata(tick_tdata),
    .reprice_valid(reprice_valid),
    .reprice_ready(reprice_ready),
    .reprice_data(reprice_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit finished = 1'b0;

  // clock generation
  longint unsigned cycle = 0;
  longint unsigned ctl_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    drive_delay_ns = $floor(period_ns * 50.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ctl_clk) begin
    ctl_cycle <= ctl_cycle + 1;
  end

  // The bench drives its inputs a little after each rising edge and judges the ports by what they held at
  // the falling edge before it. Nothing then depends on the order in which the simulator wakes processes
  // at an edge.
  typedef struct packed {
    logic rst_n;
    logic ctl_rst_n;
    logic tick_tvalid;
    logic tick_tready;
    logic reprice_valid;
    logic reprice_ready;
    logic [63:0] reprice_data;
    logic axil_awvalid;
    logic axil_awready;
    logic axil_wvalid;
    logic axil_wready;
    logic axil_bvalid;
    logic axil_bready;
    logic [1:0] axil_bresp;
    logic axil_arvalid;
    logic axil_arready;
    logic axil_rvalid;
    logic axil_rready;
    logic [31:0] axil_rdata;
    logic [1:0] axil_rresp;
  } port_sample_t;

  port_sample_t seen = '0;
  real drive_delay_ns = 0.05;

  always @(negedge clk) begin
    seen.rst_n = rst_n;
    seen.ctl_rst_n = ctl_rst_n;
    seen.tick_tvalid = tick_tvalid;
    seen.tick_tready = tick_tready;
    seen.reprice_valid = reprice_valid;
    seen.reprice_ready = reprice_ready;
    seen.reprice_data = reprice_data;
    seen.axil_awvalid = axil_awvalid;
    seen.axil_awready = axil_awready;
    seen.axil_wvalid = axil_wvalid;
    seen.axil_wready = axil_wready;
    seen.axil_bvalid = axil_bvalid;
    seen.axil_bready = axil_bready;
    seen.axil_bresp = axil_bresp;
    seen.axil_arvalid = axil_arvalid;
    seen.axil_arready = axil_arready;
    seen.axil_rvalid = axil_rvalid;
    seen.axil_rready = axil_rready;
    seen.axil_rdata = axil_rdata;
    seen.axil_rresp = axil_rresp;
  end

  task automatic clk_step();
    @(posedge clk);
    #(drive_delay_ns);
    bench.cycle_now = cycle;
  endtask

  task automatic ctl_step();
    @(posedge ctl_clk);
    #(drive_delay_ns);
  endtask

  longint unsigned last_accept_cycle = 0;
  longint unsigned last_event_cycle = 0;

  // tick driver
  int tick_valid_percent = 100;
  bit tick_hold = 1'b0;

  always begin
    bit transfer;
    bit raised;
    logic ready_before;
    raised = 1'b0;
    ready_before = 1'b0;
    clk_step();
    transfer = seen.tick_tvalid && seen.tick_tready;
    if (transfer) begin
      bench.model_tick(bench.tick_queue[0]);
      void'(bench.tick_queue.pop_front());
      bench.ticks_accepted++;
      bench.ticks_since_core_reset++;
      last_accept_cycle = cycle;
    end
    if (!seen.tick_tvalid || transfer) begin
      if (bench.tick_queue.size() > 0 && !tick_hold && bench.traffic_range(0, 99) < tick_valid_percent) begin
        ready_before = tick_tready;
        raised = !tick_tvalid;
        tick_tvalid = 1'b1;
        tick_tdata = {bench.tick_queue[0].sequence_number, bench.tick_queue[0].move, 4'b0000,
          bench.tick_queue[0].source};
      end else begin
        tick_tvalid = 1'b0;
      end
    end

    // tready must ignore tvalid
    if (raised) begin
      #(drive_delay_ns);
      if (checks_armed && tick_tready !== ready_before) begin
        bench.fail("tick_tready changed with tick_tvalid inside a cycle");
      end
    end
  end

  // reprice consumer and stream checks
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  bit event_stalled = 1'b0;
  logic [63:0] stalled_data = '0;

  always begin
    clk_step();
    if (seen.rst_n && core_low_edges == 0 && event_stalled && !seen.reprice_valid) begin
      bench.fail("reprice_valid fell before its transfer");
    end
    if (seen.rst_n && core_low_edges == 0 && event_stalled && seen.reprice_valid
      && seen.reprice_data != stalled_data) begin
      bench.fail($sformatf("reprice_data changed before its transfer: %h then %h", stalled_data, seen.reprice_data));
    end
    if (seen.reprice_valid && seen.reprice_ready) begin
      bench.check_event(seen.reprice_data);
      bench.events_received++;
      bench.events_since_core_reset++;
      last_event_cycle = cycle;
      bench.event_activity.sample(seen.reprice_data);
    end
    event_stalled = seen.reprice_valid && !seen.reprice_ready;
    stalled_data = seen.reprice_data;
    reprice_ready = checks_armed && !ready_hold_low && bench.traffic_range(0, 99) < ready_percent;
  end

  // core reset watch
  int core_low_edges = 0;
  bit tready_must_be_low = 1'b1;
  bit reprice_must_be_low = 1'b1;
  bit checks_armed = 1'b0;

  always begin
    clk_step();
    if (!seen.rst_n) begin
      core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
    end
    if (checks_armed) begin
      if ($isunknown(seen.tick_tready) || $isunknown(seen.reprice_valid)) begin
        bench.fail("tick_tready or reprice_valid is unknown");
      end
      if (core_low_edges >= 3) begin
        if (seen.tick_tready) begin
          bench.fail("tick_tready is 1 during the core reset");
        end
        if (seen.reprice_valid) begin
          bench.fail("reprice_valid is 1 during the core reset");
        end
      end
      if (tready_must_be_low && seen.tick_tready) begin
        bench.fail("tick_tready is 1 while CTRL.RUN is 0");
      end
      if (reprice_must_be_low && seen.reprice_valid) begin
        bench.fail("reprice_valid is 1 after a core reset, before any tick");
      end
    end
    if (core_low_edges == 3) begin
      bench.drop_expected_events();
      reprice_must_be_low <= 1'b1;
      tready_must_be_low <= 1'b1;
    end
    if (seen.tick_tvalid && seen.tick_tready) begin
      reprice_must_be_low <= 1'b0;
    end
  end

  // control interface watch
  int control_low_edges = 0;
  int reads_outstanding = 0;
  int write_addresses_outstanding = 0;
  int write_data_outstanding = 0;
  bit read_stalled = 1'b0;
  bit write_stalled = 1'b0;
  logic [33:0] stalled_read = '0;
  logic [1:0] stalled_write = '0;
  int unsigned read_handshakes = 0;
  int unsigned write_handshakes = 0;

  always begin
    ctl_step();
    if (!seen.ctl_rst_n) begin
      control_low_edges <= control_low_edges + 1;
      reads_outstanding = 0;
      write_addresses_outstanding = 0;
      write_data_outstanding = 0;
      read_stalled = 1'b0;
      write_stalled = 1'b0;
      if (checks_armed && control_low_edges >= 3) begin
        if (seen.axil_awready || seen.axil_wready || seen.axil_bvalid || seen.axil_arready || seen.axil_rvalid) begin
          bench.fail("an AXI4-Lite ready or valid output is 1 during the control reset");
        end
      end
    end else begin
      control_low_edges <= 0;
      if (checks_armed) begin
        if ($isunknown({seen.axil_awready, seen.axil_wready, seen.axil_bvalid, seen.axil_arready,
          seen.axil_rvalid})) begin
          bench.fail("an AXI4-Lite ready or valid output is unknown");
        end
        if (seen.axil_rvalid && reads_outstanding == 0) begin
          bench.fail("axil_rvalid without an outstanding read");
        end
        if (seen.axil_bvalid && (write_addresses_outstanding == 0 || write_data_outstanding == 0)) begin
          bench.fail("axil_bvalid without an outstanding write");
        end
        if (read_stalled && (!seen.axil_rvalid || {seen.axil_rresp, seen.axil_rdata} != stalled_read)) begin
          bench.fail("read response changed before its transfer");
        end
        if (write_stalled && (!seen.axil_bvalid || seen.axil_bresp != stalled_write)) begin
          bench.fail("write response changed before its transfer");
        end
      end
      if (seen.axil_rvalid && seen.axil_rready) begin
        reads_outstanding--;
        read_handshakes++;
      end
      if (seen.axil_bvalid && seen.axil_bready) begin
        write_addresses_outstanding--;
        write_data_outstanding--;
        write_handshakes++;
      end
      if (seen.axil_arvalid && seen.axil_arready) begin
        reads_outstanding++;
      end
      if (seen.axil_awvalid && seen.axil_awready) begin
        write_addresses_outstanding++;
      end
      if (seen.axil_wvalid && seen.axil_wready) begin
        write_data_outstanding++;
      end
      read_stalled = seen.axil_rvalid && !seen.axil_rready;
      stalled_read = {seen.axil_rresp, seen.axil_rdata};
      write_stalled = seen.axil_bvalid && !seen.axil_bready;
      stalled_write = seen.axil_bresp;
    end
    if (control_low_edges == 3) begin
      tready_must_be_low <= 1'b1;
    end
  end

  // AXI4-Lite master
  bit axil_abort = 1'b0;
  int axil_ready_delay = 0;
  int axil_fixed_delay = 0;
  localparam int AXIL_TIMEOUT = 4000;

  typedef struct {
    logic [17:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    bit aligned;
    int check;
    logic [1:0] expected_response;
  } axil_request_t;

  axil_request_t write_request;
  axil_request_t read_request;
  bit write_pending = 1'b0;
  bit read_pending = 1'b0;
  logic [1:0] write_result = '0;
  bit write_aborted = 1'b0;
  logic [31:0] read_result_data = '0;
  logic [1:0] read_result = '0;
  bit read_aborted = 1'b0;

  task automatic axil_idle_outputs();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // One process serves writes and one reads, so that the handshake code is built only once. Order 0 sends
  // address and data together, 1 the address first and 2 the data first.
  initial begin
    forever begin
      bit address_sent;
      bit data_sent;
      bit address_done;
      bit data_done;
      bit aborted;
      int waited;
      int delay;
      logic [1:0] response;
      bit answered;
      wait (write_pending);
      aborted = 1'b0;
      answered = 1'b0;
      response = 2'b00;
      address_done = 1'b0;
      data_done = 1'b0;
      address_sent = (write_request.order != 2);
      data_sent = (write_request.order != 1);
      waited = 0;
      if (write_request.aligned) begin
        ctl_step();
      end
      if (address_sent) begin
        axil_awvalid = 1'b1;
        axil_awaddr = write_request.address;
      end
      if (data_sent) begin
        axil_wvalid = 1'b1;
        axil_wdata = write_request.data;
        axil_wstrb = write_request.strobe;
      end
      while (!aborted && !(address_done && data_done)) begin
        ctl_step();
        if (axil_abort) begin
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          aborted = 1'b1;
        end else begin
          if (seen.axil_awvalid && seen.axil_awready) begin
            address_done = 1'b1;
            axil_awvalid = 1'b0;
          end
          if (seen.axil_wvalid && seen.axil_wready) begin
            data_done = 1'b1;
            axil_wvalid = 1'b0;
          end
          if (!data_sent && address_done) begin
            data_sent = 1'b1;
            axil_wvalid = 1'b1;
            axil_wdata = write_request.data;
            axil_wstrb = write_request.strobe;
          end
          if (!address_sent && data_done) begin
            address_sent = 1'b1;
            axil_awvalid = 1'b1;
            axil_awaddr = write_request.address;
          end
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            bench.fail($sformatf("write to %h was never accepted", write_request.address));
            aborted = 1'b1;
          end
        end
      end
      delay = (axil_ready_delay > 0) ? bench.traffic_range(0, axil_ready_delay) : 0;
      for (int count = 0; !aborted && count < delay; count++) begin
        ctl_step();
        aborted = axil_abort;
      end
      if (!aborted) begin
        axil_bready = 1'b1;
      end
      waited = 0;
      while (!aborted && !answered) begin
        ctl_step();
        if (axil_abort) begin
          axil_bready = 1'b0;
          aborted = 1'b1;
        end else if (seen.axil_bvalid && seen.axil_bready) begin
          answered = 1'b1;
          response = seen.axil_bresp;
          axil_bready = 1'b0;
        end else begin
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            bench.fail($sformatf("write to %h got no response", write_request.address));
            aborted = 1'b1;
          end
        end
      end
      if (write_request.check > 0 && !aborted && response !== write_request.expected_response) begin
        bench.fail($sformatf("write of %h to %h with strobe %b: %s, expected %s", write_request.data,
          write_request.address,
          write_request.strobe, response_name(response), response_name(write_request.expected_response)));
      end
      write_result = response;
      write_aborted = aborted;
      write_pending = 1'b0;
    end
  end

  initial begin
    forever begin
      bit aborted;
      int waited;
      int delay;
      logic [31:0] data;
      logic [1:0] response;
      bit answered;
      wait (read_pending);
      aborted = 1'b0;
      answered = 1'b0;
      data = '0;
      response = 2'b00;
      waited = 0;
      if (read_request.aligned) begin
        ctl_step();
      end
      axil_arvalid = 1'b1;
      axil_araddr = read_request.address;
      while (!aborted) begin
        ctl_step();
        if (axil_abort) begin
          axil_arvalid = 1'b0;
          aborted = 1'b1;
        end else if (seen.axil_arvalid && seen.axil_arready) begin
          axil_arvalid = 1'b0;
          break;
        end else begin
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            bench.fail($sformatf("read of %h was never accepted", read_request.address));
            aborted = 1'b1;
          end
        end
      end
      delay = axil_fixed_delay + ((axil_ready_delay > 0) ? bench.traffic_range(0, axil_ready_delay) : 0);
      for (int count = 0; !aborted && count < delay; count++) begin
        ctl_step();
        aborted = axil_abort;
      end
      if (!aborted) begin
        axil_rready = 1'b1;
      end
      waited = 0;
      while (!aborted && !answered) begin
        ctl_step();
        if (axil_abort) begin
          axil_rready = 1'b0;
          aborted = 1'b1;
        end else if (seen.axil_rvalid && seen.axil_rready) begin
          answered = 1'b1;
          data = seen.axil_rdata;
          response = seen.axil_rresp;
          axil_rready = 1'b0;
        end else begin
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            bench.fail($sformatf("read of %h got no response", read_request.address));
            aborted = 1'b1;
          end
        end
      end
      if (read_request.check > 0 && !aborted) begin
        if (response !== read_request.expected_response) begin
          bench.fail($sformatf("read of %h: %s, expected %s", read_request.address, response_name(response),
            response_name(read_request.expected_response)));
        end else if ((read_request.check > 1 || response != OKAY)
                     && data !== ((response == OKAY) ? read_request.data : 32'h0)) begin
          bench.fail($sformatf("read of %h: data %h, expected %h", read_request.address, data,
            (response == OKAY) ? read_request.data : 32'h0));
        end
      end
      read_result_data = data;
      read_result = response;
      read_aborted = aborted;
      read_pending = 1'b0;
    end
  end

  task automatic axil_write_ordered(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input int order, output logic [1:0] response, output bit aborted,
                                    input bit aligned = 1'b1, input int check = 0,
                                    input logic [1:0] expected = OKAY);
    wait (!write_pending);
    write_request.address = address;
    write_request.data = data;
    write_request.strobe = strobe;
    write_request.order = order;
    write_request.aligned = aligned;
    write_request.check = check;
    write_request.expected_response = expected;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_result;
    aborted = write_aborted;
  endtask

  task automatic axil_read_raw(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit aborted, input bit aligned = 1'b1, input int check = 0,
                               input logic [31:0] expected_data = '0, input logic [1:0] expected = OKAY);
    wait (!read_pending);
    read_request.address = address;
    read_request.data = expected_data;
    read_request.aligned = aligned;
    read_request.check = check;
    read_request.expected_response = expected;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_result_data;
    response = read_result;
    aborted = read_aborted;
  endtask

  bit operation_running = 1'b0;

  initial begin
    forever begin
      operation_t operation;
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      wait (bench.operations.size() > 0);
      operation_running = 1'b1;
      operation = bench.operations.pop_front();
      if (operation.read) begin
        axil_read_raw(operation.address, data, response, aborted, 1'b1, int'(operation.check), operation.data,
          operation.expected);
        bench.last_read_data = (response === OKAY) ? data : '0;
        bench.last_response = response;
      end else begin
        axil_write_ordered(operation.address, operation.data, operation.strobe, int'(operation.order), response,
          aborted, 1'b1, 1, operation.expected);
      end
      operation_running = 1'b0;
    end
  end

  task automatic flush();
    wait (bench.operations.size() == 0 && !operation_running);
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    bench.read_response_only(address);
    flush();
    data = bench.last_read_data;
  endtask

  // control helpers
  task automatic set_run(bit run);
    flush();
    if (run) begin
      tready_must_be_low = 1'b0;
      bench.write_expect(CTRL_ADDRESS, 32'h1, OKAY);
      flush();
    end else begin
      bench.write_expect(CTRL_ADDRESS, 32'h0, OKAY);
      flush();
      repeat (2) begin
        clk_step();
      end
      tready_must_be_low = 1'b1;
    end
  endtask

  task automatic wait_status(int bit_number, bit level, int limit, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if (status[bit_number] == level) begin
        return;
      end
      polls++;
      if (polls > limit) begin
        bench.fail($sformatf("timed out waiting for %s (STATUS %h)", what, status));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    wait_status(STATUS_IDLE, 1'b1, 2000, "STATUS.IDLE");
  endtask

  task automatic wait_core_out_of_reset();
    wait_status(STATUS_CORE_RESET, 1'b0, 200, "STATUS.CORE_RESET to fall");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      clk_step();
    end
  endtask

  // drain ticks and events
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (bench.tick_queue.size() > 0 || seen.tick_tvalid || bench.pending_events() > 0) begin
      clk_step();
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("drain timed out: %0d ticks unsent, %0d events due", bench.tick_queue.size(),
          bench.pending_events()));
        return;
      end
    end
  endtask

  task automatic stop_and_drain();
    drain();
    set_run(1'b0);
    wait_cycles(30);
    if (bench.pending_events() != 0) begin
      bench.fail("events still due after the drain");
    end
    wait_idle();
  endtask

  task automatic check_counters();
    bench.read_expect(TICK_COUNT_ADDRESS, bench.ticks_since_core_reset, OKAY);
    bench.read_expect(EVENT_COUNT_ADDRESS, bench.events_since_core_reset, OKAY);
  endtask

  // resets at their minimum lengths
  task automatic pulse_core_reset(int length = 8);
    flush();
    clk_step();
    rst_n = 1'b0;
    repeat (length) begin
      clk_step();
    end
    rst_n = 1'b1;
    bench.ticks_since_core_reset = 0;
    bench.events_since_core_reset = 0;
  endtask

  task automatic pulse_control_reset(int length = 4);
    flush();
    ctl_step();
    ctl_rst_n = 1'b0;
    axil_abort = 1'b1;
    axil_idle_outputs();
    repeat (length) begin
      ctl_step();
    end
    ctl_rst_n = 1'b1;
    axil_abort = 1'b0;
  endtask

  // Phase 0 pulses both resets from a clk edge that is also a ctl_clk edge, phase 1 from the one between. A
  // positive lead drops ctl_rst_n that many clk cycles before rst_n, a negative one drops rst_n first, and both
  // rise together.
  longint unsigned both_resets_fell = 0;

  task automatic pulse_both_resets(int phase, int length = 8, int lead = 0);
    flush();
    clk_step();
    while (ctl_clk != ((phase == 0) ? 1'b1 : 1'b0)) begin
      clk_step();
    end
    if (lead < 0) begin
      rst_n = 1'b0;
      repeat (-lead) begin
        clk_step();
      end
    end
    ctl_rst_n = 1'b0;
    axil_abort = 1'b1;
    axil_idle_outputs();
    repeat ((lead > 0) ? lead : 0) begin
      clk_step();
    end
    rst_n = 1'b0;
    both_resets_fell = cycle;
    repeat (length) begin
      clk_step();
    end
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    axil_abort = 1'b0;
    bench.ticks_since_core_reset = 0;
    bench.events_since_core_reset = 0;
  endtask

  // FIGURE lines
  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // tick rate over a window
  task automatic measure_rate(int warmup_ticks, int window, output int rate);
    int unsigned start_ticks;
    int unsigned start_target;
    start_target = bench.ticks_accepted + warmup_ticks;
    while (bench.ticks_accepted < start_target) begin
      clk_step();
    end
    start_ticks = bench.ticks_accepted;
    wait_cycles(window);
    rate = int'((longint'(bench.ticks_accepted - start_ticks) * 1000) / window);
  endtask

  `include "llsc_tb_tests.sv"

  // watchdog
  longint unsigned cycle_limit = 120000;

  always begin
    clk_step();
    if (cycle > cycle_limit && !finished) begin
      bench.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $finish;
    end
  end

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench.content_state = 32'h2545F491 ^ (seed * 32'h01000193);
    bench.traffic_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (bench.content_state == 0) begin
      bench.content_state = 1;
    end
    if (bench.traffic_state == 0) begin
      bench.traffic_state = 1;
    end
    bench.forget_tables();
    bench.clear_activity();
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "collide": test_collide();
      "burst": test_burst();
      "arith": test_arith();
      "tables": test_tables();
      "bist": test_bist();
      "core_reset": test_core_reset();
      "ctl_reset": test_control_reset();
      "both_reset": test_both_resets();
      "backpressure": test_backpressure();
      default: bench.fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
    finished = 1'b1;
    if (bench.error_count == 0) begin
      $display("test %s: %0d ticks, %0d events, %0d cycles", test_name, bench.ticks_accepted,
        bench.events_received, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", bench.error_count, test_name);
    end
    $finish;
  end

endmodule
