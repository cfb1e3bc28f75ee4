// Scoreboard and table model of llsc_tb

// address map and responses
localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;
localparam logic [1:0] DECERR = 2'b11;
localparam logic [17:0] ID_ADDRESS = 18'h00000;
localparam logic [17:0] CTRL_ADDRESS = 18'h00004;
localparam logic [17:0] STATUS_ADDRESS = 18'h00008;
localparam logic [17:0] FLAGS_ADDRESS = 18'h0000C;
localparam logic [17:0] BIST_CTRL_ADDRESS = 18'h00010;
localparam logic [17:0] BIST_STATUS_ADDRESS = 18'h00014;
localparam logic [17:0] BIST_FAIL_ADDRESS = 18'h00018;
localparam logic [17:0] TICK_COUNT_ADDRESS = 18'h0001C;
localparam logic [17:0] EVENT_COUNT_ADDRESS = 18'h00020;
localparam logic [17:0] LANES_ADDRESS = 18'h00024;
localparam logic [31:0] ID_VALUE = 32'h4C4C5343;
localparam int STATUS_IDLE = 0;
localparam int STATUS_BIST_BUSY = 1;
localparam int STATUS_CORE_RESET = 2;
localparam int FIELD_VALUE = 0;
localparam int FIELD_PUBLISHED = 1;
localparam int FIELD_THRESHOLD = 2;
localparam int VALUE_MAX = 8388607;
localparam int VALUE_MIN = -8388608;

function automatic logic [17:0] index_address(int source, int word);
  return 18'(32'h10000 + 8 * source + 4 * word);
endfunction

function automatic logic [17:0] edge_address(int partition, int edge_number);
  return 18'(32'h20000 + 32'h2000 * partition + 4 * edge_number);
endfunction

function automatic logic [17:0] accumulator_address(int partition, int target, int field);
  return 18'(32'h30000 + 32'h2000 * partition + 16 * target + 4 * field);
endfunction

function automatic int saturate(int sum);
  if (sum > VALUE_MAX) begin
    return VALUE_MAX;
  end
  if (sum < VALUE_MIN) begin
    return VALUE_MIN;
  end
  return sum;
endfunction

function automatic int scaled_update(int move, int beta);
  int product;
  product = move * beta;
  return (product + 127 + ((product >= 0) ? 1 : 0)) >>> 8;
endfunction

function automatic int sign_extend_24(logic [23:0] field);
  return int'({{8{field[23]}}, field});
endfunction

function automatic string response_name(logic [1:0] response);
  case (response)
    OKAY: return "OKAY";
    2'b01: return "EXOKAY";
    SLVERR: return "SLVERR";
    DECERR: return "DECERR";
    default: return "unknown";
  endcase
endfunction

// bench records
typedef struct packed {
  int unsigned tick_number;
  int unsigned update_number;
  logic [31:0] sequence_number;
  logic [8:0] target;
  logic [23:0] value;
} expected_event_t;

typedef struct packed {
  logic [11:0] source;
  logic [15:0] move;
  logic [31:0] sequence_number;
} tick_t;

typedef struct packed {
  logic [8:0] target;
  int value;
  int published;
} update_record_t;

typedef struct packed {
  bit read;
  logic [17:0] address;
  logic [31:0] data;
  logic [3:0] strobe;
  logic [1:0] order;
  logic [1:0] expected;
  logic [1:0] check;
} operation_t;

// A bit counts as toggled once it has been seen to rise and to fall between two samples.
class toggle_record;

  logic [63:0] mask;
  logic [63:0] previous;
  logic [63:0] rose;
  logic [63:0] fell;
  bit sampled;

  function new(int width);
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
    clear();
  endfunction

  function void clear();
    previous = '0;
    rose = '0;
    fell = '0;
    sampled = 1'b0;
  endfunction

  function void sample(logic [63:0] data);
    data &= mask;
    if (sampled) begin
      rose |= ~previous & data;
      fell |= previous & ~data;
    end
    previous = data;
    sampled = 1'b1;
  endfunction

  function logic [63:0] missing();
    return mask & ~(rose & fell);
  endfunction

  function int toggled();
    return $countones(mask & rose & fell);
  endfunction

  function int width();
    return $countones(mask);
  endfunction

endclass

class llsc_bench;

  longint unsigned cycle_now = 0;

  // error reporting
  int error_count = 0;

  function void fail(string message);
    error_count++;
    $display("BENCH FAIL in cycle %0d: %s", cycle_now, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Tables come from their own random stream, so that they stay the same when the traffic changes.
  int unsigned content_state = 32'h2545F491;
  int unsigned traffic_state = 32'h9E3779B9;

  function int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(next_random(content_state) % (high - low + 1));
  endfunction

  function int traffic_range(int low, int high);
    return low + int'(next_random(traffic_state) % (high - low + 1));
  endfunction

  // bench copy of the tables
  logic [10:0] index_base [4096];
  logic [6:0] index_count [4096][4];
  bit [1:0] index_loaded [4096];
  logic [31:0] edge_word [4][2048];
  bit edge_loaded [4][2048];
  int accumulator_value [4][512];
  int accumulator_published [4][512];
  int accumulator_threshold [4][512];
  bit [2:0] accumulator_loaded [4][512];

  function void forget_tables();
    for (int source = 0; source < 4096; source++) begin
      index_loaded[source] = 2'b00;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int edge_number = 0; edge_number < 2048; edge_number++) begin
        edge_loaded[partition][edge_number] = 1'b0;
      end
      for (int target = 0; target < 512; target++) begin
        accumulator_loaded[partition][target] = 3'b000;
      end
    end
  endfunction

  // expected events and pending ticks
  expected_event_t expected_events [4][$];
  tick_t tick_queue [$];

  int unsigned ticks_accepted = 0;
  int unsigned events_received = 0;
  int unsigned ticks_since_core_reset = 0;
  int unsigned events_since_core_reset = 0;

  // Every update since start_history is kept, so that the state a core reset leaves can be matched to the
  // first updates of each partition.
  update_record_t history [4][$];
  int start_value [4][512];
  int start_published [4][512];
  int unsigned received_updates [4];

  function void start_history();
    for (int partition = 0; partition < 4; partition++) begin
      history[partition].delete();
      received_updates[partition] = 0;
      for (int target = 0; target < 512; target++) begin
        start_value[partition][target] = accumulator_value[partition][target];
        start_published[partition][target] = accumulator_published[partition][target];
      end
    end
  endfunction

  // prefix search
  function int find_cut(int partition, int targets [$], int observed_value [$], int observed_published [$]);
    int value [512];
    int published [512];
    foreach (targets[slot]) begin
      value[targets[slot]] = start_value[partition][targets[slot]];
      published[targets[slot]] = start_published[partition][targets[slot]];
    end
    for (int cut = 0; cut <= history[partition].size(); cut++) begin
      bit match;
      if (cut > 0) begin
        value[history[partition][cut - 1].target] = history[partition][cut - 1].value;
        published[history[partition][cut - 1].target] = history[partition][cut - 1].published;
      end
      match = (cut >= int'(received_updates[partition]));
      foreach (targets[slot]) begin
        if (value[targets[slot]] != observed_value[slot]
          || published[targets[slot]] != observed_published[slot]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return cut;
      end
    end
    return -1;
  endfunction

  // toggle activity
  toggle_record move_activity;
  toggle_record product_activity [4][4];
  toggle_record update_activity [4][4];
  toggle_record value_activity [4][4];
  toggle_record event_activity;
  toggle_record readback_activity;

  function new();
    move_activity = new(16);
    event_activity = new(64);
    readback_activity = new(32);
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        product_activity[partition][bank] = new(32);
        update_activity[partition][bank] = new(24);
        value_activity[partition][bank] = new(24);
      end
    end
  endfunction

  function void clear_activity();
    move_activity.clear();
    event_activity.clear();
    readback_activity.clear();
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        product_activity[partition][bank].clear();
        update_activity[partition][bank].clear();
        value_activity[partition][bank].clear();
      end
    end
  endfunction

  // tick arithmetic at acceptance
  function void model_tick(tick_t tick);
    int source;
    int move;
    source = int'(tick.source);
    move = int'($signed(tick.move));
    move_activity.sample(64'(tick.move));
    if (index_loaded[source] != 2'b11) begin
      fail($sformatf("bench: tick of source %0d whose index entry was never loaded", source));
      return;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int position = 0; position < int'(index_count[source][partition]); position++) begin
        int edge_number;
        int target;
        int beta;
        int update;
        int sum;
        int difference;
        int magnitude;
        int bank;
        update_record_t record;
        edge_number = (int'(index_base[source]) + position) % 2048;
        if (!edge_loaded[partition][edge_number]) begin
          fail($sformatf("bench: edge %0d of partition %0d was never loaded", edge_number, partition));
          return;
        end
        target = int'(edge_word[partition][edge_number][24:16]);
        beta = int'($signed(edge_word[partition][edge_number][15:0]));
        if (accumulator_loaded[partition][target] != 3'b111) begin
          fail($sformatf("bench: accumulator %0d of partition %0d was never loaded", target, partition));
          return;
        end
        update = scaled_update(move, beta);
        sum = saturate(accumulator_value[partition][target] + update);
        difference = sum - accumulator_published[partition][target];
        magnitude = (difference < 0) ? -difference : difference;
        bank = target % 4;
        product_activity[partition][bank].sample(64'(32'(move * beta)));
        update_activity[partition][bank].sample(64'(24'(update)));
        value_activity[partition][bank].sample(64'(24'(sum)));
        accumulator_value[partition][target] = sum;
        if (magnitude >= accumulator_threshold[partition][target] * 256) begin
          expected_event_t expected;
          accumulator_published[partition][target] = sum;
          expected.tick_number = ticks_accepted;
          expected.update_number = history[partition].size();
          expected.sequence_number = tick.sequence_number;
          expected.target = 9'(target);
          expected.value = 24'(sum);
          expected_events[partition].push_back(expected);
        end
        record.target = 9'(target);
        record.value = sum;
        record.published = accumulator_published[partition][target];
        history[partition].push_back(record);
      end
    end
  endfunction

  function int pending_events();
    return expected_events[0].size() + expected_events[1].size() + expected_events[2].size()
      + expected_events[3].size();
  endfunction

  function void check_event(logic [63:0] data);
    int partition;
    int oldest;
    expected_event_t expected;
    partition = int'(data[34:33]);
    if (expected_events[partition].size() == 0) begin
      fail($sformatf("unexpected event %h (target %0d, value %0d): nothing due from partition %0d",
        data, data[34:24], sign_extend_24(data[23:0]), partition));
      return;
    end
    expected = expected_events[partition][0];
    oldest = -1;
    for (int other = 0; other < 4; other++) begin
      if (expected_events[other].size() > 0) begin
        if (oldest < 0 || int'(expected_events[other][0].tick_number) < oldest) begin
          oldest = int'(expected_events[other][0].tick_number);
        end
      end
    end
    if (int'(expected.tick_number) != oldest) begin
      fail($sformatf("event order: event of tick %0d from partition %0d sent while tick %0d still has events",
        expected.tick_number, partition, oldest));
    end
    if (data[63:35] != expected.sequence_number[28:0] || data[32:24] != expected.target
        || data[23:0] != expected.value) begin
      fail({$sformatf("event mismatch in partition %0d: got sequence %h target %0d value %0d, ", partition,
        data[63:35], data[32:24], sign_extend_24(data[23:0])),
          $sformatf("expected sequence %h target %0d value %0d (tick %0d)",
        expected.sequence_number[28:0], expected.target, sign_extend_24(expected.value), expected.tick_number)});
    end
    received_updates[partition] = expected.update_number + 1;
    void'(expected_events[partition].pop_front());
  endfunction

  function void drop_expected_events();
    for (int partition = 0; partition < 4; partition++) begin
      expected_events[partition].delete();
    end
  endfunction

  function void send_tick(int source, int move, int sequence_number);
    tick_t tick;
    tick.source = 12'(source);
    tick.move = 16'(move);
    tick.sequence_number = 32'(sequence_number);
    tick_queue.push_back(tick);
  endfunction

  // Checked accesses are queued and run in order by one process. A test waits for them only where it needs
  // a result or a point in time.
  operation_t operations [$];

  function void write_expect(input logic [17:0] address, input logic [31:0] data, input logic [1:0] expected,
                             input logic [3:0] strobe = 4'b1111, input int order = 0);
    operation_t operation;
    operation.read = 1'b0;
    operation.address = address;
    operation.data = data;
    operation.strobe = strobe;
    operation.order = 2'(order);
    operation.expected = expected;
    operation.check = 2'd1;
    operations.push_back(operation);
  endfunction

  function void read_expect(input logic [17:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    operation_t operation;
    operation.read = 1'b1;
    operation.address = address;
    operation.data = expected_data;
    operation.strobe = 4'b1111;
    operation.order = 2'd0;
    operation.expected = expected;
    operation.check = 2'd2;
    operations.push_back(operation);
  endfunction

  // reads whose data a test uses
  logic [31:0] last_read_data = '0;
  logic [1:0] last_response = '0;

  function void read_response_only(input logic [17:0] address);
    operation_t operation;
    operation.read = 1'b1;
    operation.address = address;
    operation.data = '0;
    operation.strobe = 4'b1111;
    operation.order = 2'd0;
    operation.expected = OKAY;
    operation.check = 2'd1;
    operations.push_back(operation);
  endfunction

  // table loads
  function void load_index(int source, int base, int count0, int count1, int count2, int count3);
    write_expect(index_address(source, 0), 32'(base), OKAY);
    write_expect(index_address(source, 1), {4'b0, 7'(count3), 7'(count2), 7'(count1), 7'(count0)}, OKAY);
    index_base[source] = 11'(base);
    index_count[source][0] = 7'(count0);
    index_count[source][1] = 7'(count1);
    index_count[source][2] = 7'(count2);
    index_count[source][3] = 7'(count3);
    index_loaded[source] = 2'b11;
  endfunction

  function void load_edge(int partition, int edge_number, int target, int beta, int spare = 0);
    logic [31:0] word;
    word = {7'(spare), 9'(target), 16'(beta)};
    write_expect(edge_address(partition, edge_number), word, OKAY);
    edge_word[partition][edge_number] = word;
    edge_loaded[partition][edge_number] = 1'b1;
  endfunction

  function void load_field(int partition, int target, int field, int data);
    write_expect(accumulator_address(partition, target, field), 32'(data), OKAY);
    case (field)
      FIELD_VALUE: accumulator_value[partition][target] = sign_extend_24(24'(data));
      FIELD_PUBLISHED: accumulator_published[partition][target] = sign_extend_24(24'(data));
      default: accumulator_threshold[partition][target] = int'(data[15:0]);
    endcase
    accumulator_loaded[partition][target][field] = 1'b1;
  endfunction

  function void load_accumulator(int partition, int target, int value, int published, int threshold);
    load_field(partition, target, FIELD_VALUE, value);
    load_field(partition, target, FIELD_PUBLISHED, published);
    load_field(partition, target, FIELD_THRESHOLD, threshold);
  endfunction

  function logic [31:0] expected_field(int partition, int target, int field);
    case (field)
      FIELD_VALUE: return 32'(accumulator_value[partition][target]);
      FIELD_PUBLISHED: return 32'(accumulator_published[partition][target]);
      default: return 32'(accumulator_threshold[partition][target]);
    endcase
  endfunction

  function void check_accumulator(int partition, int target);
    read_expect(accumulator_address(partition, target, FIELD_VALUE), expected_field(partition, target, FIELD_VALUE),
      OKAY);
    read_expect(accumulator_address(partition, target, FIELD_PUBLISHED),
      expected_field(partition, target, FIELD_PUBLISHED), OKAY);
  endfunction

  function void check_all_accumulators();
    for (int partition = 0; partition < 4; partition++) begin
      for (int target = 0; target < 512; target++) begin
        if (accumulator_loaded[partition][target] == 3'b111) begin
          check_accumulator(partition, target);
        end
      end
    end
  endfunction

  // random table content
  function int random_value();
    int choice;
    choice = random_range(0, 9);
    if (choice < 6) begin
      return random_range(-200000, 200000);
    end
    if (choice < 8) begin
      return VALUE_MAX - random_range(0, 5000000);
    end
    return VALUE_MIN + random_range(0, 5000000);
  endfunction

  function int random_threshold();
    int choice;
    choice = random_range(0, 9);
    if (choice < 3) begin
      return 0;
    end
    if (choice < 5) begin
      return random_range(1, 64);
    end
    if (choice < 8) begin
      return random_range(64, 20000);
    end
    return random_range(20000, 65535);
  endfunction

  function int random_count();
    int choice;
    choice = random_range(0, 9);
    if (choice < 3) begin
      return 0;
    end
    if (choice < 7) begin
      return random_range(1, 4);
    end
    if (choice < 9) begin
      return random_range(5, 12);
    end
    return random_range(13, 24);
  endfunction

  function int unsigned random_word();
    return next_random(content_state);
  endfunction

endclass
