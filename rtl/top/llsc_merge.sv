// Event merge in tick order.
// The merge works on the oldest tag (head). Each cycle it sends one event of that tick from any partition whose
// landing head carries the head tag, and a partition's part of the tick ends when its sent count reaches the count in
// its done record. Ahead of the head, the done records are taken one tick per cycle into a run queue: a tick
// whose records all show zero events is folded into the run of the tick before it, so a retiring tick releases its
// whole run and the merge goes straight to the next tick with events.
module llsc_merge (
  input  logic                                              clk,
  input  logic                                              rst,

  // event landing heads
  input  logic [llsc_pkg::PARTS-1:0]                        event_valid,
  input  logic [llsc_pkg::PARTS-1:0][llsc_pkg::TAG_W-1:0]   event_tag,
  input  logic [llsc_pkg::PARTS-1:0][llsc_pkg::LOCAL_W-1:0] event_target,
  input  logic [llsc_pkg::PARTS-1:0][llsc_pkg::VALUE_W-1:0] event_value,
  output logic [llsc_pkg::PARTS-1:0]                        event_pop,

  // done landing heads
  input  logic [llsc_pkg::PARTS-1:0]                        done_valid,
  input  logic [llsc_pkg::PARTS-1:0][llsc_pkg::COUNT_W-1:0] done_count,
  output logic [llsc_pkg::PARTS-1:0]                        done_pop,

  // sequence table
  output logic [llsc_pkg::TAG_W-1:0]                        head_tag,
  input  logic [llsc_pkg::SEQ_OUT_W-1:0]                    head_sequence,

  // tag pool
  output logic [llsc_pkg::TAG_W:0]                          retire_ptr,

  // reprice output
  output logic                                              out_valid,
  output logic [63:0]                                       out_data,
  input  logic                                              out_ready
);

  localparam int PARTS = llsc_pkg::PARTS;
  localparam int TAG_W = llsc_pkg::TAG_W;
  localparam int COUNT_W = llsc_pkg::COUNT_W;

  // Intake takes at most one tick per cycle, as fast as ticks arrive, so a push that waits for room is never made
  // up and the lag grows until the tag pool is full. Under the full-rate rule the runs ahead of a push hold at most
  // 17 events to send, at least one in each, so 18 runs never hold up intake.
  localparam int RUNS = 18;
  localparam int FILL_W = $clog2(RUNS + 1);

  // A run is one tick with its done counts and the number of zero-event ticks that follow it. The first run after
  // the queue has drained may itself have zero counts.
  logic [RUNS-1:0][PARTS-1:0][COUNT_W-1:0] run_count;
  logic [RUNS-1:0][TAG_W-1:0] run_trailing;
  logic [FILL_W-1:0] fill;

  logic [TAG_W:0] head;
  logic [PARTS-1:0][COUNT_W-1:0] sent;

  assign head_tag = head[TAG_W-1:0];
  assign retire_ptr = head;

  // record intake
  logic [PARTS-1:0] done_zero;
  logic records_complete;
  logic fold;
  logic push;

  for (genvar p = 0; p < PARTS; p++) begin : g_zero
    assign done_zero[p] = done_count[p] == '0;
  end

  assign records_complete = &done_valid;
  assign fold = records_complete && &done_zero && fill != '0;
  assign push = records_complete && !fold && fill != FILL_W'(RUNS);
  assign done_pop = {PARTS{fold || push}};

  // events of the head tick
  logic [PARTS-1:0] eligible;
  logic [PARTS-1:0] grant;

  for (genvar p = 0; p < PARTS; p++) begin : g_eligible
    assign eligible[p] = out_ready && event_valid[p] && event_tag[p] == head_tag;
  end

  assign grant[0] = eligible[0];
  assign grant[1] = eligible[1] && !eligible[0];
  assign grant[2] = eligible[2] && !(|eligible[1:0]);
  assign grant[3] = eligible[3] && !(|eligible[2:0]);

  // end of the head tick
  logic head_known;
  logic [PARTS-1:0] finished;
  logic [PARTS-1:0] on_last;
  logic retire;

  assign head_known = fill != '0;

  for (genvar p = 0; p < PARTS; p++) begin : g_finish
    logic [COUNT_W-1:0] sent_plus_one;

    assign sent_plus_one = sent[p] + 1'b1;
    assign finished[p] = run_count[0][p] == sent[p];
    assign on_last[p] = run_count[0][p] == sent_plus_one;
  end

  assign retire = head_known && &(finished | (on_last & grant));

  // A zero tick folded while the head run retires is counted into the jump, since that run leaves the queue now.
  logic fold_into_head;
  logic [TAG_W:0] jump;

  assign fold_into_head = fold && fill == FILL_W'(1);
  assign jump = (TAG_W + 1)'(run_trailing[0]) + (TAG_W + 1)'(fold_into_head) + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      sent <= '0;
    end else if (retire) begin
      head <= head + jump;
      sent <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        sent[p] <= sent[p] + COUNT_W'(grant[p]);
      end
    end
  end

  // run queue
  logic [FILL_W-1:0] last;

  assign last = fill - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      fill <= fill + FILL_W'(push) - FILL_W'(retire);
    end
  end

  // Folds and pushes are placed before the shift, so that retire only selects between the held and the shifted
  // entry at the end of the path.
  logic [RUNS:0][PARTS-1:0][COUNT_W-1:0] next_count;
  logic [RUNS:0][TAG_W-1:0] next_trailing;

  for (genvar i = 0; i < RUNS; i++) begin : g_next
    logic push_here;
    logic fold_here;

    assign push_here = push && fill == FILL_W'(i);
    assign fold_here = fold && last == FILL_W'(i);
    assign next_count[i] = push_here ? done_count : run_count[i];
    assign next_trailing[i] = push_here ? '0 : run_trailing[i] + TAG_W'(fold_here);
  end

  // a push into a full queue never happens, so the entry past the end only feeds the shift
  assign next_count[RUNS] = done_count;
  assign next_trailing[RUNS] = '0;

  for (genvar i = 0; i < RUNS; i++) begin : g_run
    always_ff @(posedge clk) begin
      if (retire) begin
        run_count[i] <= next_count[i+1];
        run_trailing[i] <= next_trailing[i+1];
      end else begin
        run_count[i] <= next_count[i];
        run_trailing[i] <= next_trailing[i];
      end
    end
  end

  // output
  logic [1:0] source_part;

  assign event_pop = grant;
  assign out_valid = |grant;
  assign source_part = {grant[3] || grant[2], grant[3] || grant[1]};
  assign out_data = {head_sequence, source_part, event_target[source_part], event_value[source_part]};

endmodule
