// Control block: reset synchronisers, the AXI4-Lite slave on the control
// clock, and the core-domain side (RUN, counters, table engine, index BIST).
// The two clocks are synchronous with ctl_clk at half rate, so the signals
// between the domains are timed paths without synchronisers. A control-domain
// level is seen by two clk edges, and a clk-domain signal read by the control
// domain must last two clk cycles, so every crossing is a level that meets this.

module llsc_ctrl (
  input  logic                 clk,
  input  logic                 ctl_clk,
  input  logic                 rst_n,
  input  logic                 ctl_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  // AXI4-Lite
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [17:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [17:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,

  // core
  output logic                 core_rst,
  output logic                 part_rst,
  output logic                 run,
  input  logic                 dp_idle,
  input  logic                 tick_accepted,
  input  logic                 event_sent,

  // index table port and index BIST
  output logic                 idx_req,
  output logic                 idx_we,
  output logic [11:0]          idx_source,
  output logic [38:0]          idx_wdata,
  input  logic [38:0]          idx_rdata,
  output logic                 idx_bist_sel,
  output logic                 idx_bist_ce,
  output logic                 idx_bist_we,
  output logic [10:0]          idx_bist_addr,
  output logic [38:0]          idx_bist_wdata,
  input  logic [1:0][38:0]     idx_bist_rdata,

  // configuration bus
  output logic [3:0]           cfg_valid,
  output logic [7:0]           cfg_data,
  input  logic [3:0]           cfg_rsp_valid,
  input  logic [3:0][7:0]      cfg_rsp_data,
  input  logic [3:0]           cfg_bist_busy,
  input  logic [3:0][5:0]      cfg_bist_fail
);

  logic        ctl_rst;
  logic        core_rst_sync;
  logic        part_rst_q;
  logic        core_reset;

  logic        request;
  logic [1:0]  request_kind;
  logic        request_write;
  logic [1:0]  request_partition;
  logic [11:0] request_address;
  logic        request_word;
  logic [31:0] request_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        taken;
  logic        table_busy;

  logic        run_set;
  logic        run_clear;
  logic        run_q;
  logic        reset_pending_q;
  logic        reset_ack;
  logic [31:0] tick_count_q;
  logic [31:0] event_count_q;

  logic        index_bist_start;
  logic        index_bist_all;
  logic        index_bist_busy;
  logic [1:0]  index_bist_fail;
  logic        bist_busy;
  logic        bist_done;
  logic [25:0] bist_fail;

  // resets
  llsc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst_sync)
  );

  llsc_reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .rst_n_async (ctl_rst_n),
    .test_mode   (test_mode),
    .rst         (ctl_rst)
  );

  always_ff @(posedge clk) begin
    part_rst_q <= core_rst_sync;
  end

  // The core counts as in reset until the partitions are out of it. This also
  // stretches every core reset to at least two clk cycles, so the control
  // domain always sees it.
  assign core_reset = core_rst_sync || part_rst_q;

  // A core reset stays pending until the control domain has seen it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_pending_q <= 1'b1;
    end else if (reset_ack && !ctl_rst) begin
      reset_pending_q <= 1'b0;
    end
  end

  // RUN; run_set and run_clear last one control cycle and are seen by two
  // clk edges, which is harmless since each only sets or clears.
  always_ff @(posedge clk) begin
    if (core_rst_sync || ctl_rst) begin
      run_q <= 1'b0;
    end else if (run_set) begin
      run_q <= 1'b1;
    end else if (run_clear) begin
      run_q <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (core_rst_sync) begin
      tick_count_q <= '0;
      event_count_q <= '0;
    end else begin
      if (tick_accepted) begin
        tick_count_q <= tick_count_q + 32'd1;
      end
      if (event_sent) begin
        event_count_q <= event_count_q + 32'd1;
      end
    end
  end

  // control domain
  llsc_ctrl_axil u_axil (
    .ctl_clk           (ctl_clk),
    .ctl_rst           (ctl_rst),
    .scan_en           (scan_en),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .request           (request),
    .request_kind      (request_kind),
    .request_write     (request_write),
    .request_partition (request_partition),
    .request_address   (request_address),
    .request_word      (request_word),
    .request_wdata     (request_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .taken             (taken),
    .run_set           (run_set),
    .run_clear         (run_clear),
    .run               (run_q),
    .core_idle         (dp_idle && !table_busy),
    .table_busy        (table_busy),
    .core_reset        (core_reset),
    .reset_pending     (reset_pending_q),
    .reset_ack         (reset_ack),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .tick_count        (tick_count_q),
    .event_count       (event_count_q)
  );

  // table engine
  llsc_ctrl_table u_table (
    .clk               (clk),
    .rst               (core_rst_sync),
    .part_rst          (part_rst_q),
    .scan_en           (scan_en),
    .request           (request),
    .request_kind      (request_kind),
    .request_write     (request_write),
    .request_partition (request_partition),
    .request_address   (request_address),
    .request_word      (request_word),
    .request_wdata     (request_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .taken             (taken),
    .busy              (table_busy),
    .idx_req           (idx_req),
    .idx_we            (idx_we),
    .idx_source        (idx_source),
    .idx_wdata         (idx_wdata),
    .idx_rdata         (idx_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_data      (cfg_rsp_data),
    .cfg_bist_busy     (cfg_bist_busy),
    .cfg_bist_fail     (cfg_bist_fail),
    .index_bist_start  (index_bist_start),
    .index_bist_all    (index_bist_all),
    .index_bist_busy   (index_bist_busy),
    .index_bist_fail   (index_bist_fail),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // index BIST
  llsc_index_mbist u_index_mbist (
    .clk   (clk),
    .rst   (core_rst_sync),
    .start (index_bist_start),
    .all   (index_bist_all),
    .busy  (index_bist_busy),
    .fail  (index_bist_fail),
    .sel   (idx_bist_sel),
    .ce    (idx_bist_ce),
    .we    (idx_bist_we),
    .addr  (idx_bist_addr),
    .wdata (idx_bist_wdata),
    .rdata (idx_bist_rdata)
  );

  assign core_rst = core_rst_sync;
  assign part_rst = part_rst_q;
  assign run = run_q;

endmodule
