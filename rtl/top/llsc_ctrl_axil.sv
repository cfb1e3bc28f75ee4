// AXI4-Lite slave and control registers, on the control clock.
// One access runs at a time, and the channels take a request only while the
// slave is idle, with a complete write going ahead of a read taken with it.
// Register accesses are answered from this block, table accesses and BIST
// starts are passed to the core's table engine over a four-phase request and
// acknowledge, which keeps working when either side is reset alone.

module llsc_ctrl_axil (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [17:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [17:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // table request to the core
  output logic        request,
  output logic [1:0]  request_kind,
  output logic        request_write,
  output logic [1:0]  request_partition,
  output logic [11:0] request_address,
  output logic        request_word,
  output logic [31:0] request_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        taken,

  // run control
  output logic        run_set,
  output logic        run_clear,
  input  logic        run,

  // core status
  input  logic        core_idle,
  input  logic        table_busy,
  input  logic        core_reset,
  input  logic        reset_pending,
  output logic        reset_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [25:0] bist_fail,
  input  logic [31:0] tick_count,
  input  logic [31:0] event_count
);

  import llsc_ctrl_pkg::*;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    SETTLE  = 2'd1,
    WAIT    = 2'd2,
    RESPOND = 2'd3
  } state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  state_t      state_q;
  logic        aw_held_q;
  logic [17:0] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_held_q;
  logic [17:0] ar_addr_q;
  logic        write_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;

  logic        request_q;
  logic [1:0]  request_kind_q;
  logic        request_write_q;
  logic [1:0]  request_partition_q;
  logic [11:0] request_address_q;
  logic        request_word_q;
  logic [31:0] request_wdata_q;

  logic        run_set_q;
  logic        run_clear_q;
  logic        bist_all_q;
  logic        reset_seen_q;
  logic        reset_ack_q;
  logic        bist_busy_seen_q;
  logic        aborted_q;

  // channel capture
  // Requests are taken only while no access runs or is about to start, so a
  // write taken here starts at the next edge, before the control reset
  // clears the sequence.
  logic accepting;

  assign accepting = !ctl_rst && state_q == IDLE && !ar_held_q && !(aw_held_q && w_held_q);
  assign axil_awready = accepting && !aw_held_q;
  assign axil_wready = accepting && !w_held_q;
  assign axil_arready = accepting;

  logic aw_load;
  logic w_load;
  logic ar_load;
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  assign aw_load = axil_awvalid && axil_awready;
  assign w_load = axil_wvalid && axil_wready;
  assign ar_load = axil_arvalid && axil_arready;

  llsc_clock_gate u_aw_gate (
    .clk     (ctl_clk),
    .en      (aw_load),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  llsc_clock_gate u_w_gate (
    .clk     (ctl_clk),
    .en      (w_load),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  llsc_clock_gate u_ar_gate (
    .clk     (ctl_clk),
    .en      (ar_load),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr_q <= axil_awaddr;
  end

  always_ff @(posedge w_clk) begin
    w_data_q <= axil_wdata;
    w_strb_q <= axil_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr_q <= axil_araddr;
  end

  // access selection, write first
  logic        start_write;
  logic        start_read;
  logic        start_access;
  logic [17:0] address;

  assign start_write = state_q == IDLE && aw_held_q && w_held_q;
  assign start_read = state_q == IDLE && ar_held_q && !start_write;
  assign start_access = start_write || start_read;
  assign address = start_write ? aw_addr_q : ar_addr_q;

  // address decode
  logic       register_hit;
  logic       index_hit;
  logic       edge_hit;
  logic       acc_hit;
  logic       table_hit;
  logic       aligned;
  logic       strobe_ok;
  logic [3:0] offset;
  logic       core_ready;
  logic       write_one;

  assign register_hit = address[17:6] == '0 && address[5:2] <= 4'd9;
  assign index_hit = address[17:15] == 3'b010;
  assign edge_hit = address[17:15] == 3'b100;
  assign acc_hit = address[17:15] == 3'b110 && address[3:2] != 2'b11;
  assign table_hit = index_hit || edge_hit || acc_hit;
  assign aligned = address[1:0] == 2'b00;
  assign strobe_ok = !start_write || w_strb_q == 4'b1111;
  assign offset = address[5:2];
  // Core-domain flags are levels and are read directly on the control edge.
  assign core_ready = !run && core_idle && !bist_busy && !core_reset;
  assign write_one = w_data_q[0];

  // outcome of the access
  logic        decode_error;
  logic        slave_error;
  logic        table_start;
  logic        bist_start;
  logic        run_write;
  logic        flags_write;
  logic        bist_ctrl_write;
  logic [31:0] register_rdata;

  always_comb begin
    decode_error = !(register_hit || table_hit);
    slave_error = 1'b0;
    table_start = 1'b0;
    bist_start = 1'b0;
    run_write = 1'b0;
    flags_write = 1'b0;
    bist_ctrl_write = 1'b0;
    if (!decode_error) begin
      if (!aligned || !strobe_ok) begin
        slave_error = 1'b1;
      end else if (table_hit) begin
        slave_error = !core_ready;
        table_start = core_ready;
      end else if (start_write) begin
        case (offset)
          OFFSET_CTRL: begin
            // A table access left in the core by a control reset still holds the macros.
            slave_error = write_one && (bist_busy || core_reset || table_busy);
            run_write = !slave_error;
          end
          OFFSET_FLAGS: begin
            flags_write = 1'b1;
          end
          OFFSET_BIST_CTRL: begin
            slave_error = write_one && !core_ready;
            bist_start = write_one && core_ready;
            bist_ctrl_write = !write_one;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    case (offset)
      OFFSET_ID:          register_rdata = ID_VALUE;
      OFFSET_CTRL:        register_rdata = {31'b0, run};
      OFFSET_STATUS:      register_rdata = {29'b0, core_reset, bist_busy, core_idle};
      OFFSET_FLAGS:       register_rdata = {31'b0, reset_seen_q};
      OFFSET_BIST_CTRL:   register_rdata = {30'b0, bist_all_q, 1'b0};
      OFFSET_BIST_STATUS: register_rdata = {29'b0, aborted_q, bist_done && bist_fail != '0, bist_done};
      OFFSET_BIST_FAIL:   register_rdata = {6'b0, bist_fail};
      OFFSET_TICK_COUNT:  register_rdata = tick_count;
      OFFSET_EVENT_COUNT: register_rdata = event_count;
      OFFSET_LANES:       register_rdata = 32'(llsc_pkg::LANES);
      default:            register_rdata = '0;
    endcase
  end

  // table request fields
  logic [1:0]  kind;
  logic [1:0]  partition;
  logic [11:0] table_address;

  assign kind = index_hit ? KIND_INDEX : edge_hit ? KIND_EDGE : KIND_ACC;
  assign partition = address[14:13];
  assign table_address = index_hit ? address[14:3] : edge_hit ? {1'b0, address[12:2]} : {1'b0, address[3:2], address[12:4]};

  // read data of a table access, right-aligned with value and published sign-extended
  logic        acc_field_signed;
  logic [31:0] table_rdata;

  assign acc_field_signed = request_address_q[10:9] != 2'd2;

  logic [31:0] acc_rdata;

  assign acc_rdata = acc_field_signed ? {{8{ack_rdata[23]}}, ack_rdata[23:0]} : {16'b0, ack_rdata[15:0]};
  assign table_rdata = request_kind_q == KIND_ACC ? acc_rdata : ack_rdata;

  // sequence reset
  // The access sequence is cleared one control cycle after the readies fall, so a write taken at the
  // last edge before the reset reached them still starts, and the core carries it out.
  logic ctl_rst_q;
  logic sequence_rst;

  always_ff @(posedge ctl_clk) begin
    ctl_rst_q <= ctl_rst;
  end

  assign sequence_rst = ctl_rst && ctl_rst_q;

  // BIST start under way in the core
  logic bist_request;
  logic bist_taken;
  logic bist_accepted;

  assign bist_request = state_q == WAIT && request_kind_q == KIND_BIST;
  assign bist_taken = bist_request && taken;
  assign bist_accepted = bist_request && (ack || core_reset && taken);

  // access sequence
  always_ff @(posedge ctl_clk) begin
    if (sequence_rst) begin
      state_q <= IDLE;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      request_q <= 1'b0;
      run_set_q <= 1'b0;
      run_clear_q <= 1'b0;
    end else begin
      run_set_q <= 1'b0;
      run_clear_q <= 1'b0;

      if (aw_load) begin
        aw_held_q <= 1'b1;
      end
      if (w_load) begin
        w_held_q <= 1'b1;
      end
      if (ar_load) begin
        ar_held_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (start_access) begin
            if (start_write) begin
              aw_held_q <= 1'b0;
              w_held_q <= 1'b0;
            end else begin
              ar_held_q <= 1'b0;
            end
            if (table_start || bist_start) begin
              request_q <= 1'b1;
              state_q <= WAIT;
            end else begin
              run_set_q <= run_write && write_one;
              run_clear_q <= run_write && !write_one;
              state_q <= SETTLE;
            end
          end
        end

        // RUN reaches the core one clk edge after the request flop, so the
        // response waits one control cycle to follow the change.
        SETTLE: begin
          state_q <= RESPOND;
          bvalid_q <= write_q;
          rvalid_q <= !write_q;
        end

        WAIT: begin
          if (core_reset || ack) begin
            request_q <= 1'b0;
            state_q <= RESPOND;
            bvalid_q <= write_q;
            rvalid_q <= !write_q;
          end
        end

        RESPOND: begin
          if (bvalid_q && axil_bready) begin
            bvalid_q <= 1'b0;
            state_q <= IDLE;
          end
          if (rvalid_q && axil_rready) begin
            rvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // response
  always_ff @(posedge ctl_clk) begin
    if (sequence_rst) begin
      resp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else if (start_access) begin
      resp_q <= decode_error ? RESP_DECERR : slave_error ? RESP_SLVERR : RESP_OKAY;
      rdata_q <= (decode_error || slave_error || table_hit || start_write) ? '0 : register_rdata;
    end else if (state_q == WAIT) begin
      // A BIST start that the core has taken stays OKAY through a core reset,
      // which then leaves ABORTED set.
      if (core_reset && !bist_taken) begin
        resp_q <= RESP_SLVERR;
      end else if (ack && !write_q) begin
        rdata_q <= table_rdata;
      end
    end
  end

  // request data
  always_ff @(posedge ctl_clk) begin
    if (start_access) begin
      write_q <= start_write;
    end
  end

  logic request_load;
  logic request_clk;

  assign request_load = start_access && (table_start || bist_start);

  llsc_clock_gate u_request_gate (
    .clk     (ctl_clk),
    .en      (request_load),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_kind_q <= bist_start ? KIND_BIST : kind;
    request_write_q <= start_write;
    request_partition_q <= partition;
    request_address_q <= table_address;
    request_word_q <= address[2];
    request_wdata_q <= bist_start ? {31'b0, w_data_q[1]} : w_data_q;
  end

  // control registers
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      bist_all_q <= 1'b0;
      reset_seen_q <= 1'b0;
      reset_ack_q <= 1'b0;
      bist_busy_seen_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      // ALL of a START is stored once the core has taken the start.
      if (start_access && bist_ctrl_write) begin
        bist_all_q <= w_data_q[1];
      end else if (bist_accepted) begin
        bist_all_q <= request_wdata_q[0];
      end

      // A core reset stays pending in the core until it is acknowledged here.
      // The acknowledge waits for the core reset to end, and the core ignores
      // it while this domain is in reset, so a reset of both domains in any
      // order leaves the flag set.
      reset_ack_q <= reset_pending && !core_reset;
      if (reset_pending) begin
        reset_seen_q <= 1'b1;
      end else if (start_access && flags_write && w_data_q[0]) begin
        reset_seen_q <= 1'b0;
      end

      // The core clears its BIST busy flag one clk edge after its reset
      // starts, so the flag sampled one control cycle earlier still shows the run.
      // A start taken and reset within one control cycle shows no busy flag
      // here, so taken also counts.
      bist_busy_seen_q <= bist_busy;
      if (core_reset && (bist_busy_seen_q || bist_taken)) begin
        aborted_q <= 1'b1;
      end else if (bist_accepted) begin
        aborted_q <= 1'b0;
      end
    end
  end

  // The valid outputs fall with the readies when the reset starts, two
  // control cycles before their flops are cleared.
  assign axil_bvalid = bvalid_q && !ctl_rst;
  assign axil_bresp = resp_q;
  assign axil_rvalid = rvalid_q && !ctl_rst;
  assign axil_rresp = resp_q;
  assign axil_rdata = rdata_q;

  assign request = request_q;
  assign request_kind = request_kind_q;
  assign request_write = request_write_q;
  assign request_partition = request_partition_q;
  assign request_address = request_address_q;
  assign request_word = request_word_q;
  assign request_wdata = request_wdata_q;

  assign run_set = run_set_q;
  assign run_clear = run_clear_q;
  assign reset_ack = reset_ack_q;

endmodule
