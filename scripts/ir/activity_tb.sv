// Power-virus window of the bench's workload run, marked for the SAIF trace
module ir_activity_tb;

  import "DPI-C" function void activity_window(input int open);

  llsc_tb bench ();

  // The bench opens its rate window at the 400th accepted tick and keeps it for 4,096 cycles.
  localparam int WARMUP_TICKS = 400;
  localparam int WINDOW_CYCLES = 4096;

  int accepted = 0;
  int window_ticks = 0;
  int window_cycles = 0;
  bit open = 1'b0;
  bit done = 1'b0;
  realtime start_ns;

  // Transfers are judged on the bench's own samples from the falling edge, as the bench counts them.
  always @(posedge bench.clk) begin
    if (bench.seen.tick_tvalid && bench.seen.tick_tready) begin
      accepted++;
      if (open) begin
        window_ticks++;
      end
    end
    if (open) begin
      window_cycles++;
      if (window_cycles == WINDOW_CYCLES) begin
        activity_window(0);
        open = 1'b0;
        done = 1'b1;
        $display("ACTIVITY window %0.3f to %0.3f ns, %0d cycles, %0d ticks", start_ns, $realtime, window_cycles,
          window_ticks);
      end
    end else if (!done && bench.test_name == "workload" && accepted >= WARMUP_TICKS) begin
      activity_window(1);
      open = 1'b1;
      start_ns = $realtime;
    end
  end

  final begin
    if (!done) begin
      $display("ACTIVITY FAIL: the run ended with %0d accepted ticks before its window closed", accepted);
    end
  end

endmodule
