// Test sequences of llsc_tb, included in its module

  task automatic power_up();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(16);
    ctl_step();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checks_armed = 1'b1;
    wait_core_out_of_reset();
    wait_idle();
    bench.read_expect(ID_ADDRESS, ID_VALUE, OKAY);
    bench.read_expect(LANES_ADDRESS, 32'd4, OKAY);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    check_counters();
  endtask

  task automatic finish_run();
    flush();
    drain();
    wait_cycles(50);
    if (bench.pending_events() != 0) begin
      bench.fail($sformatf("%0d events never arrived", bench.pending_events()));
    end
  endtask

  task automatic read_field(int partition, int target, int field, output logic [31:0] data);
    read_register(accumulator_address(partition, target, field), data);
  endtask

  // One figure for each group: the bits that both rose and fell. Returns the bits that did not.
  function automatic int toggle_group(string name, toggle_record records [$]);
    int toggled;
    int total;
    int reported;
    toggled = 0;
    total = 0;
    reported = 0;
    foreach (records[slot]) begin
      toggled += records[slot].toggled();
      total += records[slot].width();
      if (records[slot].missing() != 0 && reported < 4) begin
        $display("toggle %s, record %0d: bits %h did not both rise and fall", name, slot, records[slot].missing());
        reported++;
      end
    end
    $display("toggle %s: %0d of %0d bits rose and fell", name, toggled, total);
    figure($sformatf("toggle_%s_bits", name), toggled);
    return total - toggled;
  endfunction

  task automatic check_workload_toggles();
    toggle_record products [$];
    toggle_record updates [$];
    toggle_record values [$];
    int missed;
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        products.push_back(bench.product_activity[partition][bank]);
        updates.push_back(bench.update_activity[partition][bank]);
        values.push_back(bench.value_activity[partition][bank]);
      end
    end
    missed = toggle_group("move", '{bench.move_activity});
    missed += toggle_group("product", products);
    missed += toggle_group("update", updates);
    missed += toggle_group("value", values);
    missed += toggle_group("event", '{bench.event_activity});
    missed += toggle_group("readback", '{bench.readback_activity});
    figure("toggle_missed_bits", missed);
    if (missed != 0) begin
      bench.fail($sformatf("workload toggle check: %0d bits did not both rise and fall", missed));
    end
  endtask

  // power virus
  task automatic test_workload();
    int bank_rows [4] = '{0, 127, 42, 85};
    int lane_swap [4] = '{0, 2, 1, 3};
    int betas [4];
    int updates [4];
    int rate;
    int total_ticks;
    longint start_ns;
    longint end_ns;
    logic [31:0] first_snapshot [4][4][4];
    logic [31:0] second_snapshot;
    int frozen_bit;
    logic [15:0] move_mask;
    betas[0] = 16'h5555;
    betas[1] = 16'hAAAA;
    betas[2] = 16'h3333;
    betas[3] = 16'hCCCC;

    // Lane L sees beta b[L] and move m in tick A, and their complements in tick B. Lanes 0 and 2 give positive
    // products and lanes 1 and 3 negative ones, so tick B sends each target of tick A through a lane of the other
    // sign (sub-bank L ^ swap in A, L ^ 1 ^ swap in B). The swap differs between pairs, so that every sub-bank
    // sees eight different updates.
    for (int pair = 0; pair < 4; pair++) begin
      int source_a;
      int source_b;
      int base_a;
      int base_b;
      source_a = 12'h155 + 16 * pair;
      source_b = source_a ^ 12'hFFF;
      base_a = 4 * pair;
      base_b = 2044 - 4 * pair;
      bench.load_index(source_a, base_a, 4, 4, 4, 4);
      bench.load_index(source_b, base_b, 4, 4, 4, 4);
      for (int partition = 0; partition < 4; partition++) begin
        for (int lane = 0; lane < 4; lane++) begin
          bench.load_edge(partition, base_a + lane, 4 * bank_rows[pair] + (lane ^ lane_swap[pair]), betas[lane],
            7'h55);
          bench.load_edge(partition, base_b + lane, 4 * bank_rows[pair] + (lane ^ 1 ^ lane_swap[pair]),
            int'(~16'(betas[lane])), 7'h2A);
        end
      end
    end

    // Each target starts half an update below zero, so that its value swings across it.
    for (int lane = 0; lane < 4; lane++) begin
      updates[lane] = scaled_update(16'h5555, int'($signed(16'(betas[lane]))));
    end
    for (int pair = 0; pair < 4; pair++) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int bank = 0; bank < 4; bank++) begin
          int start;
          int threshold;
          start = -(updates[bank ^ lane_swap[pair]] + 1) / 2 + 16'h0111 * pair;
          threshold = (partition == pair && bank == pair) ? 16'h1000 : 16'hFFFF;
          bench.load_accumulator(partition, 4 * bank_rows[pair] + bank, start, start, threshold);
        end
      end
    end

    // Holding one move bit at 0 is a bad input for the toggle check, and is run only by hand.
    move_mask = 16'hFFFF;
    if ($value$plusargs("freeze_move_bit=%d", frozen_bit)) begin
      move_mask[frozen_bit] = 1'b0;
      $display("workload moves with bit %0d held at 0", frozen_bit);
    end

    // traffic
    total_ticks = 4800;
    for (int number = 0; number < total_ticks; number++) begin
      int pair;
      int source_a;
      pair = (number / 2) % 4;
      source_a = 12'h155 + 16 * pair;
      if (number % 2 == 0) begin
        bench.send_tick(source_a, int'(16'h5555 & move_mask), number);
      end else begin
        bench.send_tick(source_a ^ 12'hFFF, int'(16'hAAAA & move_mask), int'(~32'(number - 1)));
      end
    end
    bench.clear_activity();
    set_run(1'b1);
    start_ns = 0;
    measure_window_start(400, start_ns);
    measure_rate(0, 4096, rate);
    end_ns = longint'($realtime);
    figure("ticks_per_kcycle", rate);
    figure("workload_start_ns", start_ns);
    figure("workload_end_ns", end_ns);
    if (rate < 1000) begin
      bench.fail($sformatf("workload sustains %0d ticks per 1,000 cycles, below 1,000", rate));
    end
    stop_and_drain();
    check_counters();

    // read-back, before and after four more ticks
    for (int pair = 0; pair < 4; pair++) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int bank = 0; bank < 4; bank++) begin
          read_field(partition, 4 * bank_rows[pair] + bank, FIELD_VALUE, first_snapshot[pair][partition][bank]);
          bench.readback_activity.sample(64'(first_snapshot[pair][partition][bank]));
          if (first_snapshot[pair][partition][bank] !== bench.expected_field(partition, 4 * bank_rows[pair] + bank,
                                                                             FIELD_VALUE)) begin
            bench.fail($sformatf("value of partition %0d target %0d reads %h, expected %h", partition,
              4 * bank_rows[pair] + bank, first_snapshot[pair][partition][bank],
              bench.expected_field(partition, 4 * bank_rows[pair] + bank, FIELD_VALUE)));
          end
        end
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      bench.send_tick(12'h155 + 16 * pair, 16'h5555, pair);
    end
    set_run(1'b1);
    stop_and_drain();
    for (int pair = 0; pair < 4; pair++) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int bank = 0; bank < 4; bank++) begin
          read_field(partition, 4 * bank_rows[pair] + bank, FIELD_VALUE, second_snapshot);
          bench.readback_activity.sample(64'(second_snapshot));
        end
      end
    end
    bench.check_all_accumulators();
    check_workload_toggles();
  endtask

  task automatic measure_window_start(int warmup_ticks, output longint start_ns);
    while (bench.ticks_accepted < warmup_ticks) begin
      clk_step();
    end
    start_ns = longint'($realtime);
  endtask

  // idle latency
  int worst_latency = 0;

  task automatic latency_case(int source, string what);
    int unsigned accepted_before;
    int unsigned events_before;
    int latency;
    int waited;
    drain();
    wait_cycles(40);
    accepted_before = bench.ticks_accepted;
    events_before = bench.events_received;
    bench.send_tick(source, 16'h2000, 32'h1000 + source);
    waited = 0;
    while (bench.events_received == events_before && waited < 200) begin
      clk_step();
      waited++;
    end
    if (bench.events_received == events_before) begin
      bench.fail($sformatf("latency case %s gave no event", what));
      return;
    end
    latency = int'(last_event_cycle - last_accept_cycle);
    $display("latency %s: %0d cycles", what, latency);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > 22) begin
      bench.fail($sformatf("latency case %s: first event after %0d cycles, more than 22", what, latency));
    end
  endtask

  task automatic test_latency();
    // single edges, both banks
    for (int partition = 0; partition < 4; partition++) begin
      int counts [4];
      counts = '{0, 0, 0, 0};
      counts[partition] = 1;
      bench.load_index(12'h010 + partition, 100, counts[0], counts[1], counts[2], counts[3]);
      bench.load_index(12'h810 + partition, 100, counts[0], counts[1], counts[2], counts[3]);
      bench.load_edge(partition, 100, 7, 16'h4000);
      bench.load_accumulator(partition, 7, 0, 0, 0);
    end

    // long list, event elsewhere
    bench.load_index(12'h123, 200, 13, 1, 0, 0);
    bench.load_index(12'h923, 200, 13, 1, 0, 0);
    bench.load_index(12'h124, 300, 13, 1, 0, 0);
    for (int position = 0; position < 13; position++) begin
      bench.load_edge(0, 200 + position, 16 + position, 16'h0100);
      bench.load_accumulator(0, 16 + position, 0, 0, 16'hFFFF);
      bench.load_edge(0, 300 + position, 32 + 4 * position, 16'h0100);
      bench.load_accumulator(0, 32 + 4 * position, 0, 0, 16'hFFFF);
    end
    bench.load_edge(1, 200, 9, 16'h4000);
    bench.load_edge(1, 300, 9, 16'h4000);
    bench.load_accumulator(1, 9, 0, 0, 0);
    set_run(1'b1);

    for (int partition = 0; partition < 4; partition++) begin
      latency_case(12'h010 + partition, $sformatf("partition %0d, index bank 0", partition));
      latency_case(12'h810 + partition, $sformatf("partition %0d, index bank 1", partition));
    end
    latency_case(12'h123, "13 edges in partition 0, event in partition 1");
    latency_case(12'h923, "13 edges in partition 0, event in partition 1, index bank 1");
    latency_case(12'h124, "13 colliding edges in partition 0, event in partition 1");
    latency_case(12'h010, "partition 0 again");
    figure("first_event_cycles", worst_latency);
    stop_and_drain();
    check_counters();
  endtask

  // random tables, ticks and backpressure
  int random_sources [24];
  int random_pool [4][24];

  task automatic load_random_tables(int source_total, int pool_size);
    for (int partition = 0; partition < 4; partition++) begin
      for (int slot = 0; slot < pool_size; slot++) begin
        int target;
        do begin
          target = bench.random_range(0, 511);
        end while (bench.accumulator_loaded[partition][target] != 3'b000);
        random_pool[partition][slot] = target;
        bench.load_accumulator(partition, target, bench.random_value(), bench.random_value(),
          bench.random_threshold());
      end
      for (int edge_number = 2040; edge_number < 2088; edge_number++) begin
        bench.load_edge(partition, edge_number % 2048, random_pool[partition][bench.random_range(0, pool_size - 1)],
          bench.random_range(0, 65535), bench.random_range(0, 127));
      end
    end
    for (int slot = 0; slot < source_total; slot++) begin
      int source;
      int base;
      do begin
        source = bench.random_range(0, 4095);
      end while (bench.index_loaded[source] != 2'b00);
      random_sources[slot] = source;
      base = bench.random_range(0, 23);
      base = (base < 8) ? 2040 + base : base - 8;
      if (slot < 2) begin
        bench.load_index(source, base, 0, 0, 0, 0);
      end else begin
        bench.load_index(source, base, bench.random_count(), bench.random_count(), bench.random_count(),
          bench.random_count());
      end
    end
  endtask

  task automatic random_traffic(int source_total, int tick_total);
    for (int number = 0; number < tick_total; number++) begin
      int move;
      move = (bench.random_range(0, 9) == 0) ? bench.random_range(-32768, -32760) : bench.random_range(-32768, 32767);
      bench.send_tick(random_sources[bench.random_range(0, source_total - 1)], move, int'(bench.random_word()));
    end
  endtask

  task automatic test_random();
    int phase_valid [6] = '{100, 60, 100, 90, 100, 30};
    int phase_ready [6] = '{100, 100, 50, 90, 20, 70};
    axil_ready_delay = 3;
    load_random_tables(24, 24);
    set_run(1'b1);
    for (int phase = 0; phase < 6; phase++) begin
      tick_valid_percent = phase_valid[phase];
      ready_percent = phase_ready[phase];
      random_traffic(24, 150);
      drain(40000);

      // change some entries between phases
      if (phase == 2) begin
        stop_and_drain();
        bench.check_all_accumulators();
        for (int change = 0; change < 6; change++) begin
          int partition;
          partition = bench.random_range(0, 3);
          bench.load_edge(partition, bench.random_range(0, 39), random_pool[partition][bench.random_range(0, 23)],
            bench.random_range(0, 65535));
          bench.load_field(partition, random_pool[partition][bench.random_range(0, 23)], FIELD_THRESHOLD,
            bench.random_threshold());
          bench.load_field(partition, random_pool[partition][bench.random_range(0, 23)], FIELD_VALUE,
            bench.random_value());
        end
        bench.load_index(random_sources[bench.random_range(2, 23)], bench.random_range(0, 15),
          bench.random_count(), bench.random_count(),
          bench.random_count(), bench.random_count());
        set_run(1'b1);
      end
    end
    tick_valid_percent = 100;
    ready_percent = 100;
    stop_and_drain();
    check_counters();
    bench.check_all_accumulators();
  endtask

  // collisions and long lists
  task automatic test_collide();
    int edge_totals [4] = '{127, 66, 26, 26};
    int pool [16];
    int pattern [16] = '{0, 4, 8, 12, 1, 1, 2, 3, 5, 6, 5, 7, 10, 10, 10, 10};
    int collide_sources [16];
    int mix_total;
    for (int slot = 0; slot < 16; slot++) begin
      pool[slot] = 40 + slot;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int slot = 0; slot < 16; slot++) begin
        bench.load_accumulator(partition, pool[slot], bench.random_range(-100000, 100000),
          bench.random_range(-100000, 100000),
          (slot % 2 == 0) ? 0 : bench.random_range(0, 40));
      end
      for (int edge_number = 0; edge_number < edge_totals[partition]; edge_number++) begin
        int slot;
        slot = (edge_number < 16) ? pattern[edge_number] : bench.random_range(0, 15);
        bench.load_edge(partition, edge_number, pool[slot], bench.random_range(-12000, 12000));
      end
      bench.load_edge(partition, 2046, pool[bench.random_range(0, 15)], bench.random_range(-12000, 12000));
      bench.load_edge(partition, 2047, pool[bench.random_range(0, 15)], bench.random_range(-12000, 12000));
    end

    // sources
    collide_sources[0] = 12'h001;
    bench.load_index(12'h001, 0, 4, 4, 4, 4);
    collide_sources[1] = 12'h002;
    bench.load_index(12'h002, 4, 4, 4, 4, 4);
    collide_sources[2] = 12'h003;
    bench.load_index(12'h003, 8, 4, 4, 4, 4);
    collide_sources[3] = 12'h004;
    bench.load_index(12'h004, 12, 4, 4, 4, 4);
    collide_sources[4] = 12'h805;
    bench.load_index(12'h805, 16, 5, 6, 7, 8);
    collide_sources[5] = 12'h806;
    bench.load_index(12'h806, 0, 13, 9, 17, 1);
    collide_sources[6] = 12'h807;
    bench.load_index(12'h807, 0, 31, 20, 3, 0);
    collide_sources[7] = 12'h808;
    bench.load_index(12'h808, 0, 64, 40, 0, 2);
    collide_sources[8] = 12'h809;
    bench.load_index(12'h809, 0, 127, 63, 20, 8);
    collide_sources[9] = 12'h00A;
    bench.load_index(12'h00A, 2046, 6, 6, 2, 4);
    collide_sources[10] = 12'hFFF;
    bench.load_index(12'hFFF, 0, 0, 0, 0, 0);
    collide_sources[11] = 12'h00C;
    bench.load_index(12'h00C, 0, 3, 0, 0, 0);
    collide_sources[12] = 12'h00D;
    bench.load_index(12'h00D, 4, 0, 0, 0, 5);
    collide_sources[13] = 12'h80E;
    bench.load_index(12'h80E, 8, 0, 7, 0, 0);
    collide_sources[14] = 12'h80F;
    bench.load_index(12'h80F, 12, 0, 0, 1, 0);
    collide_sources[15] = 12'h000;
    bench.load_index(12'h000, 100, 0, 0, 0, 0);
    set_run(1'b1);

    // each source alone
    for (int slot = 0; slot < 16; slot++) begin
      bench.send_tick(collide_sources[slot], bench.random_range(-32768, 32767), slot);
      drain();
    end

    // read-after-write distances
    for (int gap = 0; gap <= 6; gap++) begin
      bench.send_tick(12'h002, bench.random_range(-32768, 32767), 100 + gap);
      for (int empty = 0; empty < gap; empty++) begin
        bench.send_tick((empty % 2 == 0) ? 12'hFFF : 12'h000, bench.random_range(-32768, 32767), 200 + empty);
      end
      bench.send_tick(12'h002, bench.random_range(-32768, 32767), 300 + gap);
      bench.send_tick(12'h004, bench.random_range(-32768, 32767), 400 + gap);
      bench.send_tick(12'h004, bench.random_range(-32768, 32767), 500 + gap);
    end
    drain();

    // full, empty and one-partition ticks
    for (int number = 0; number < 96; number++) begin
      int choice;
      choice = number % 6;
      case (choice)
        0: bench.send_tick(collide_sources[bench.random_range(0, 3)], bench.random_range(-32768, 32767), number);
        1: bench.send_tick(12'hFFF, bench.random_range(-32768, 32767), number);
        2: bench.send_tick(collide_sources[bench.random_range(11, 14)], bench.random_range(-32768, 32767), number);
        3: bench.send_tick(collide_sources[bench.random_range(4, 9)], bench.random_range(-32768, 32767), number);
        4: bench.send_tick(12'h000, bench.random_range(-32768, 32767), number);
        default: bench.send_tick(collide_sources[bench.random_range(11, 14)], bench.random_range(-32768, 32767),
          number);
      endcase
    end
    drain();

    // random mix under backpressure
    ready_percent = 80;
    mix_total = 200;
    for (int number = 0; number < mix_total; number++) begin
      bench.send_tick(collide_sources[bench.random_range(0, 15)], bench.random_range(-32768, 32767), number);
    end
    drain(40000);
    ready_percent = 100;
    stop_and_drain();
    check_counters();
    bench.check_all_accumulators();
  endtask

  // event bursts
  task automatic burst_pattern(string name, int pattern [], int warmup, int window);
    int rate;
    int total;
    total = warmup + window + 64;
    for (int number = 0; number < total; number++) begin
      bench.send_tick(pattern[number % pattern.size()], bench.random_range(-4000, 4000), number);
    end
    measure_rate(warmup, window, rate);
    figure($sformatf("%s_ticks_per_kcycle", name), rate);
    if (rate < 1000) begin
      bench.fail($sformatf("pattern %s sustains %0d ticks per 1,000 cycles, below 1,000", name, rate));
    end
    drain();
  endtask

  // Sends the queued ticks with tick_tvalid held at 1 and fails at the first cycle in which tick_tready is 0.
  task automatic full_rate_run(string name);
    int unsigned accepted_before;
    longint unsigned first_cycle;
    int waited;
    bit fell;
    accepted_before = bench.ticks_accepted;
    waited = 0;
    while (bench.ticks_accepted == accepted_before) begin
      clk_step();
      waited++;
      if (waited > 100) begin
        bench.fail($sformatf("%s: no tick accepted", name));
        return;
      end
    end
    first_cycle = last_accept_cycle;
    fell = 1'b0;
    while (bench.tick_queue.size() > 0 || seen.tick_tvalid) begin
      clk_step();
      if (seen.tick_tvalid && !seen.tick_tready && !fell) begin
        bench.fail($sformatf("%s: tick_tready fell %0d cycles after the first tick was accepted, %0d ticks in",
          name, cycle - first_cycle, bench.ticks_accepted - accepted_before));
        fell = 1'b1;
      end
    end
    figure($sformatf("%s_ticks_per_kcycle", name),
      (longint'(bench.ticks_accepted - accepted_before) * 1000) / longint'(last_accept_cycle - first_cycle + 1));
    drain();
  endtask

  // Ticks of 0, 1 and 2 events. The excess of events over ticks is tracked for the runs that end at the
  // newest tick, and no tick may lift it above 16. Stretches that lean towards two events alternate with
  // stretches that lean towards none, so the stream keeps meeting the limit and falling back.
  task automatic rule_held_ticks(int tick_total, int none [], int one [], int two []);
    int excess;
    int lean;
    int remaining;
    excess = 0;
    lean = 0;
    remaining = 0;
    for (int number = 0; number < tick_total; number++) begin
      int events;
      int chance;
      if (remaining == 0) begin
        lean = bench.random_range(0, 2);
        remaining = bench.random_range(8, 96);
      end
      remaining--;
      do begin
        chance = bench.random_range(0, 99);
        case (lean)
          0: events = (chance < 50) ? 2 : (chance < 75) ? 1 : 0;
          1: events = (chance < 25) ? 2 : (chance < 50) ? 1 : 0;
          default: events = (chance < 40) ? 2 : (chance < 60) ? 1 : 0;
        endcase
      end while (excess + events - 1 > 16);
      excess = (excess + events - 1 > 0) ? excess + events - 1 : 0;
      case (events)
        0: bench.send_tick(none[bench.random_range(0, none.size() - 1)], bench.random_range(-4000, 4000), number);
        1: bench.send_tick(one[bench.random_range(0, one.size() - 1)], bench.random_range(-4000, 4000), number);
        default: bench.send_tick(two[bench.random_range(0, two.size() - 1)], bench.random_range(-4000, 4000),
          number);
      endcase
    end
  endtask

  task automatic test_burst();
    int pattern_two [] = '{12'h020, 12'h000, 12'h021, 12'h004};
    int pattern_three [] = '{12'h030, 12'h000, 12'h004, 12'h031, 12'h004, 12'h000};
    int pattern_sixteen [] = '{12'h016, 12'h000, 12'h004, 12'h000, 12'h004, 12'h000, 12'h004, 12'h000,
                               12'h004, 12'h000, 12'h004, 12'h000, 12'h004, 12'h000, 12'h004, 12'h000};
    int sources_none [] = '{1, 12'h050};
    int sources_one [] = '{12'h051, 12'h052, 12'h853, 12'h854};
    int sources_two [] = '{20, 12'h055, 12'h856, 12'h057, 12'h858, 12'h059};
    for (int partition = 0; partition < 4; partition++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bench.load_edge(partition, lane, lane, bench.random_range(-3000, 3000));
        bench.load_accumulator(partition, lane, bench.random_range(-1000, 1000), 0, 0);
        bench.load_edge(partition, 4 + lane, 4 + lane, bench.random_range(-3000, 3000));
        bench.load_accumulator(partition, 4 + lane, 0, 0, 16'hFFFF);
      end
      for (int position = 8; position < 13; position++) begin
        bench.load_edge(partition, position, position, bench.random_range(-3000, 3000));
        bench.load_accumulator(partition, position, 0, 0, 0);
      end
    end
    bench.load_index(12'h016, 0, 4, 4, 4, 4);
    bench.load_index(12'h004, 4, 4, 4, 4, 4);
    bench.load_index(12'h000, 0, 0, 0, 0, 0);
    bench.load_index(12'h020, 8, 2, 0, 0, 0);
    bench.load_index(12'h021, 8, 1, 0, 1, 0);
    bench.load_index(12'h030, 8, 2, 1, 0, 0);
    bench.load_index(12'h031, 10, 0, 0, 3, 0);
    set_run(1'b1);

    burst_pattern("burst_2_0", pattern_two, 200, 2000);
    burst_pattern("burst_3_0_0", pattern_three, 200, 2004);
    burst_pattern("burst_16_15", pattern_sixteen, 200, 2048);

    // Full rate with empty ticks. Source 20 gives an event in P0 (target 41, sub-bank 1) and one in P1 (target
    // 46, sub-bank 2), and source 1 none. Sixteen ticks of each alternate, which puts the excess of events over
    // ticks at exactly 16.
    stop_and_drain();
    bench.load_accumulator(0, 41, 0, 0, 0);
    bench.load_accumulator(1, 46, 0, 0, 0);
    bench.load_edge(0, 100, 41, 256);
    bench.load_edge(1, 100, 46, 256);
    bench.load_index(20, 100, 1, 1, 0, 0);
    bench.load_index(1, 0, 0, 0, 0, 0);
    set_run(1'b1);
    for (int number = 0; number < 6144; number++) begin
      bench.send_tick(((number / 16) % 2 == 0) ? 20 : 1, 1, number);
    end
    full_rate_run("full_rate_16_16");

    // random ticks of 0, 1 and 2 events
    stop_and_drain();
    for (int partition = 0; partition < 4; partition++) begin
      bench.load_edge(partition, 200, 96, bench.random_range(-3000, 3000));
      bench.load_edge(partition, 201, 97, bench.random_range(-3000, 3000));
      bench.load_edge(partition, 202, 98, bench.random_range(-3000, 3000));
      bench.load_accumulator(partition, 96, 0, 0, 0);
      bench.load_accumulator(partition, 97, bench.random_range(-1000, 1000), 0, 0);
      bench.load_accumulator(partition, 98, 0, 0, 16'hFFFF);
    end
    bench.load_index(12'h050, 202, 1, 0, 0, 1);
    bench.load_index(12'h051, 200, 1, 0, 0, 0);
    bench.load_index(12'h052, 200, 0, 1, 0, 0);
    bench.load_index(12'h853, 200, 0, 0, 1, 0);
    bench.load_index(12'h854, 201, 0, 0, 0, 1);
    bench.load_index(12'h055, 200, 2, 0, 0, 0);
    bench.load_index(12'h856, 200, 0, 0, 1, 1);
    bench.load_index(12'h057, 201, 0, 1, 0, 1);
    bench.load_index(12'h858, 200, 0, 0, 2, 0);
    bench.load_index(12'h059, 201, 1, 0, 1, 0);
    set_run(1'b1);
    rule_held_ticks(6000, sources_none, sources_one, sources_two);
    full_rate_run("full_rate_random");

    // Deepest run queue under the rule: a one-event tick, a 16-event tick, a two-event tick and a row of
    // one-event ticks leave 17 runs queued ahead of a push. Empty ticks then let the merge catch up.
    stop_and_drain();
    set_run(1'b1);
    for (int round = 0; round < 40; round++) begin
      bench.send_tick(12'h051, 1, round);
      bench.send_tick(12'h016, 1, round);
      bench.send_tick(12'h055, 1, round);
      for (int number = 0; number < 60; number++) begin
        bench.send_tick(12'h051, 1, round);
      end
      for (int number = 0; number < 20; number++) begin
        bench.send_tick(1, 1, round);
      end
    end
    full_rate_run("full_rate_queue_depth");

    // 127 threshold-zero edges
    stop_and_drain();
    for (int position = 0; position < 127; position++) begin
      bench.load_edge(0, 16 + position, 16 + (position % 16), bench.random_range(-3000, 3000));
    end
    for (int target = 16; target < 32; target++) begin
      bench.load_accumulator(0, target, 0, 0, 0);
    end
    bench.load_edge(3, 16, 9, 16'h0100);
    bench.load_index(12'h127, 16, 127, 0, 0, 0);
    bench.load_index(12'h128, 16, 127, 0, 0, 1);
    set_run(1'b1);
    bench.send_tick(12'h127, 16'h0800, 1);
    drain();
    bench.send_tick(12'h128, 16'h0700, 2);
    bench.send_tick(12'h016, 16'h0600, 3);
    bench.send_tick(12'h127, 16'hF900, 4);
    bench.send_tick(12'h020, 16'h0500, 5);
    drain();
    ready_percent = 40;
    bench.send_tick(12'h128, 16'h0400, 6);
    bench.send_tick(12'h127, 16'hFC00, 7);
    bench.send_tick(12'h016, 16'h0300, 8);
    drain();
    ready_percent = 100;
    stop_and_drain();
    check_counters();
    bench.check_all_accumulators();
  endtask

  // arithmetic
  task automatic test_arith();
    int initial_value [4][4];
    int moves [40];
    int rounding_betas [8] = '{128, 127, -128, 1, 384, -384, 129, -129};
    for (int partition = 0; partition < 4; partition++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int beta;
        beta = (partition == 0 && lane == 0) ? 12345 : bench.random_range(-32768, 32767) | 1;
        bench.load_edge(partition, lane, lane, beta);
        initial_value[partition][lane] = bench.random_range(-1000000, 1000000);
        bench.load_accumulator(partition, lane, initial_value[partition][lane], initial_value[partition][lane],
          (lane == 3) ? 0 : 16'hFFFF);
      end
    end
    bench.load_index(12'h040, 0, 4, 4, 4, 4);

    // rounding of exact halves
    for (int lane = 0; lane < 8; lane++) begin
      bench.load_edge(lane / 4, 8 + lane % 4, 8 + lane % 4, rounding_betas[lane]);
    end
    for (int partition = 0; partition < 2; partition++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bench.load_accumulator(partition, 8 + lane, 0, 0, 0);
      end
    end
    bench.load_index(12'h041, 8, 4, 4, 0, 0);

    // saturation at both limits
    bench.load_edge(0, 16, 16, 32767);
    bench.load_accumulator(0, 16, 0, VALUE_MIN, 16'hFFFF);
    bench.load_index(12'h042, 16, 1, 0, 0, 0);
    bench.load_edge(0, 17, 17, 32767);
    bench.load_accumulator(0, 17, 0, VALUE_MAX, 16'hFFFF);
    bench.load_index(12'h043, 17, 1, 0, 0, 0);

    // Beta 256 makes the update equal to the move, which brings the threshold boundary within reach.
    bench.load_edge(1, 20, 20, 256);
    bench.load_accumulator(1, 20, 0, 0, 16'h0100);
    bench.load_index(12'h844, 20, 0, 1, 0, 0);

    // largest products
    bench.load_edge(2, 24, 24, -32768);
    bench.load_accumulator(2, 24, 0, 0, 0);
    bench.load_edge(3, 24, 24, 32767);
    bench.load_accumulator(3, 24, 0, 0, 0);
    bench.load_index(12'h845, 24, 0, 0, 1, 1);
    set_run(1'b1);

    // +m and -m pairs, interleaved
    bench.send_tick(12'h040, 300, 1);
    bench.send_tick(12'h040, -300, 2);
    for (int pair = 0; pair < 40; pair++) begin
      moves[pair] = bench.random_range(-32767, 32767);
    end
    for (int pair = 0; pair < 40; pair += 2) begin
      bench.send_tick(12'h040, moves[pair], 10 + pair);
      bench.send_tick(12'h040, moves[pair + 1], 11 + pair);
      bench.send_tick(12'h040, -moves[pair], 12 + pair);
      bench.send_tick(12'h040, -moves[pair + 1], 13 + pair);
    end
    drain();

    foreach (rounding_betas[index]) begin
      bench.send_tick(12'h041, 1, 100 + index);
    end
    bench.send_tick(12'h041, -1, 110);
    bench.send_tick(12'h041, 3, 111);
    bench.send_tick(12'h041, -3, 112);
    bench.send_tick(12'h041, 0, 113);
    bench.send_tick(12'h041, 32767, 114);
    bench.send_tick(12'h041, -32768, 115);
    for (int step = 0; step < 3; step++) begin
      bench.send_tick(12'h042, 32767, 120 + step);
      bench.send_tick(12'h043, -32768, 130 + step);
    end
    bench.send_tick(12'h042, 32767, 124);
    bench.send_tick(12'h043, -32768, 134);
    bench.send_tick(12'h844, 30000, 140);
    bench.send_tick(12'h844, 30000, 141);
    bench.send_tick(12'h844, 5535, 142);
    bench.send_tick(12'h844, 1, 143);
    bench.send_tick(12'h844, -32768, 144);
    bench.send_tick(12'h844, -32768, 145);
    bench.send_tick(12'h844, 0, 146);
    for (int step = 0; step < 4; step++) begin
      bench.send_tick(12'h845, -32768, 150 + step);
    end
    for (int step = 0; step < 4; step++) begin
      bench.send_tick(12'h845, 32767, 160 + step);
    end
    stop_and_drain();

    // pairs cancel exactly
    for (int partition = 0; partition < 4; partition++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bench.read_expect(accumulator_address(partition, lane, FIELD_VALUE),
          32'(initial_value[partition][lane]), OKAY);
      end
    end
    check_counters();
    bench.check_all_accumulators();
  endtask

  // table access, registers and response codes
  task automatic race_write_read(logic [17:0] address, logic [31:0] data, logic [31:0] expected_data, int order);
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    flush();
    fork
      axil_write_ordered(address, data, 4'b1111, order, write_response, write_aborted);
      axil_read_raw(address, read_data, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY) begin
      bench.fail($sformatf("racing write and read of %h: %s and %s", address, response_name(write_response),
        response_name(read_response)));
    end else if (order == 0 && read_data !== expected_data) begin
      bench.fail($sformatf("racing write and read of %h: read %h, expected the written %h", address, read_data,
        expected_data));
    end
  endtask

  task automatic test_tables();
    int sources [8] = '{0, 1, 2047, 2048, 4095, 1234, 2900, 77};
    int edges [5] = '{0, 1, 2046, 2047, 999};
    int targets [4] = '{0, 511, 3, 300};
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] other_response;
    bit aborted;
    bit other_aborted;
    logic [31:0] count_words [8];
    int unmapped [13] = '{32'h00028, 32'h0002C, 32'h0FFFC, 32'h18000, 32'h1FFFC, 32'h28000, 32'h2FFFC,
                          32'h3000C, 32'h31FFC, 32'h37FFC, 32'h3FFFC, 32'h38000, 32'h04000};

    // table write and read-back
    foreach (sources[slot]) begin
      count_words[slot] = bench.random_word();
      bench.write_expect(index_address(sources[slot], 0), 32'hFFFFF800 | (slot * 251), OKAY);
      bench.write_expect(index_address(sources[slot], 1), 32'hF0000000 | count_words[slot], OKAY);
    end
    foreach (sources[slot]) begin
      bench.read_expect(index_address(sources[slot], 0), (slot * 251) & 32'h7FF, OKAY);
      bench.read_expect(index_address(sources[slot], 1), count_words[slot] & 32'h0FFFFFFF, OKAY);
    end
    for (int partition = 0; partition < 4; partition++) begin
      foreach (edges[slot]) begin
        bench.load_edge(partition, edges[slot], bench.random_range(0, 511), bench.random_range(0, 65535),
          bench.random_range(0, 127));
      end
      foreach (targets[slot]) begin
        bench.load_accumulator(partition, targets[slot], bench.random_value(), bench.random_value(),
          bench.random_range(0, 65535));
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      foreach (edges[slot]) begin
        bench.read_expect(edge_address(partition, edges[slot]), bench.edge_word[partition][edges[slot]], OKAY);
      end
      foreach (targets[slot]) begin
        for (int field = 0; field < 3; field++) begin
          bench.read_expect(accumulator_address(partition, targets[slot], field),
            bench.expected_field(partition, targets[slot], field), OKAY);
        end
      end
    end

    // field widths and independence
    bench.write_expect(index_address(4095, 1), 32'hFFFFFFFF, OKAY);
    bench.read_expect(index_address(4095, 1), 32'h0FFFFFFF, OKAY);
    bench.read_expect(index_address(4095, 0), (4 * 251) & 32'h7FF, OKAY);
    bench.write_expect(index_address(4095, 0), 32'h00000555, OKAY);
    bench.read_expect(index_address(4095, 1), 32'h0FFFFFFF, OKAY);
    bench.write_expect(edge_address(2, 999), 32'hFFFFFFFF, OKAY);
    bench.read_expect(edge_address(2, 999), 32'hFFFFFFFF, OKAY);
    bench.edge_word[2][999] = 32'hFFFFFFFF;
    bench.load_field(1, 300, FIELD_VALUE, 32'h12FFFFFF);
    bench.read_expect(accumulator_address(1, 300, FIELD_VALUE), 32'hFFFFFFFF, OKAY);
    bench.load_field(1, 300, FIELD_PUBLISHED, 32'h00800000);
    bench.read_expect(accumulator_address(1, 300, FIELD_PUBLISHED), 32'hFF800000, OKAY);
    bench.read_expect(accumulator_address(1, 300, FIELD_VALUE), 32'hFFFFFFFF, OKAY);
    bench.load_field(1, 300, FIELD_THRESHOLD, 32'hFFFF8001);
    bench.read_expect(accumulator_address(1, 300, FIELD_THRESHOLD), 32'h00008001, OKAY);
    bench.read_expect(accumulator_address(1, 300, FIELD_PUBLISHED), 32'hFF800000, OKAY);
    bench.load_field(1, 300, FIELD_VALUE, 32'h007FFFFF);
    bench.read_expect(accumulator_address(1, 300, FIELD_VALUE), 32'h007FFFFF, OKAY);
    bench.read_expect(accumulator_address(1, 300, FIELD_THRESHOLD), 32'h00008001, OKAY);

    // address and data in either order
    bench.write_expect(edge_address(1, 2047), 32'h13579BDF, OKAY, 4'b1111, 1);
    bench.edge_word[1][2047] = 32'h13579BDF;
    bench.write_expect(edge_address(1, 2046), 32'h2468ACE0, OKAY, 4'b1111, 2);
    bench.edge_word[1][2046] = 32'h2468ACE0;
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h2, OKAY, 4'b1111, 2);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h2, OKAY);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY, 4'b1111, 1);
    bench.read_expect(edge_address(1, 2047), 32'h13579BDF, OKAY);
    bench.read_expect(edge_address(1, 2046), 32'h2468ACE0, OKAY);

    // registers
    bench.read_expect(ID_ADDRESS, ID_VALUE, OKAY);
    bench.write_expect(ID_ADDRESS, 32'h0, OKAY);
    bench.read_expect(ID_ADDRESS, ID_VALUE, OKAY);
    bench.write_expect(CTRL_ADDRESS, 32'hFFFFFFFE, OKAY);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
    bench.write_expect(STATUS_ADDRESS, 32'hFFFFFFFF, OKAY);
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.write_expect(FLAGS_ADDRESS, 32'hFFFFFFFE, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.write_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h0, OKAY);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'hFFFFFFFE, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h2, OKAY);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    read_register(BIST_STATUS_ADDRESS, data);
    if (data[31:3] != 0) begin
      bench.fail($sformatf("BIST_STATUS reads %h, with unlisted bits set", data));
    end
    bench.write_expect(BIST_STATUS_ADDRESS, 32'hFFFFFFFF, OKAY);
    bench.read_expect(BIST_STATUS_ADDRESS, data, OKAY);
    read_register(BIST_FAIL_ADDRESS, data);
    if (data[31:26] != 0) begin
      bench.fail($sformatf("BIST_FAIL reads %h, with unlisted bits set", data));
    end
    bench.write_expect(BIST_FAIL_ADDRESS, 32'hFFFFFFFF, OKAY);
    bench.read_expect(BIST_FAIL_ADDRESS, data, OKAY);
    bench.write_expect(TICK_COUNT_ADDRESS, 32'hFFFFFFFF, OKAY);
    bench.write_expect(EVENT_COUNT_ADDRESS, 32'hFFFFFFFF, OKAY);
    check_counters();
    bench.write_expect(LANES_ADDRESS, 32'h0, OKAY);
    bench.read_expect(LANES_ADDRESS, 32'd4, OKAY);

    // error responses
    bench.read_expect(18'h00001, 32'h0, SLVERR);
    bench.read_expect(18'h00006, 32'h0, SLVERR);
    bench.read_expect(18'h00027, 32'h0, SLVERR);
    bench.read_expect(18'h10002, 32'h0, SLVERR);
    bench.read_expect(18'h20001, 32'h0, SLVERR);
    bench.read_expect(18'h30003, 32'h0, SLVERR);
    bench.write_expect(18'h00005, 32'h1, SLVERR);
    bench.write_expect(18'h00012, 32'h2, SLVERR);
    bench.write_expect(18'h30002, 32'h1234, SLVERR);
    bench.write_expect(18'h20003, 32'h1234, SLVERR);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    bench.write_expect(CTRL_ADDRESS, 32'h1, SLVERR, 4'b0001);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h2, SLVERR, 4'b1110);
    bench.write_expect(edge_address(0, 0), 32'h0, SLVERR, 4'b0111);
    bench.write_expect(accumulator_address(3, 511, FIELD_VALUE), 32'h0, SLVERR, 4'b0000);
    bench.write_expect(index_address(0, 1), 32'h0, SLVERR, 4'b1000);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(edge_address(0, 0), bench.edge_word[0][0], OKAY);
    bench.read_expect(accumulator_address(3, 511, FIELD_VALUE), bench.expected_field(3, 511, FIELD_VALUE), OKAY);
    foreach (unmapped[slot]) begin
      bench.read_expect(18'(unmapped[slot]), 32'h0, DECERR);
      bench.write_expect(18'(unmapped[slot]), 32'hFFFFFFFF, DECERR);
    end

    // racing write and read
    race_write_read(accumulator_address(2, 3, FIELD_THRESHOLD), 32'h00001357, 32'h00001357, 0);
    bench.accumulator_threshold[2][3] = 32'h1357;
    race_write_read(edge_address(3, 1), 32'hA5A5A5A5, 32'hA5A5A5A5, 0);
    bench.edge_word[3][1] = 32'hA5A5A5A5;
    race_write_read(BIST_CTRL_ADDRESS, 32'h2, 32'h2, 0);
    race_write_read(BIST_CTRL_ADDRESS, 32'h0, 32'h0, 1);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    race_write_read(index_address(77, 0), 32'h3C3, 32'h3C3, 0);
    bench.read_expect(accumulator_address(2, 3, FIELD_THRESHOLD), 32'h00001357, OKAY);
    bench.read_expect(edge_address(3, 1), 32'hA5A5A5A5, OKAY);

    // accesses while running
    bench.load_index(12'h100, 0, 1, 1, 1, 1);
    bench.load_index(12'h101, 1, 1, 0, 0, 1);
    for (int partition = 0; partition < 4; partition++) begin
      bench.load_accumulator(partition, int'(bench.edge_word[partition][0][24:16]), 0, 0, 0);
      bench.load_accumulator(partition, int'(bench.edge_word[partition][1][24:16]), 0, 0, 0);
    end
    set_run(1'b1);
    bench.read_expect(CTRL_ADDRESS, 32'h1, OKAY);
    bench.read_expect(edge_address(0, 0), 32'h0, SLVERR);
    bench.write_expect(edge_address(0, 0), 32'h0, SLVERR);
    bench.read_expect(accumulator_address(1, 0, FIELD_VALUE), 32'h0, SLVERR);
    bench.write_expect(accumulator_address(1, 0, FIELD_VALUE), 32'h0, SLVERR);
    bench.read_expect(index_address(0, 0), 32'h0, SLVERR);
    bench.write_expect(index_address(0, 0), 32'h0, SLVERR);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, SLVERR);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(ID_ADDRESS, ID_VALUE, OKAY);
    for (int number = 0; number < 20; number++) begin
      bench.send_tick((number % 2 == 0) ? 12'h100 : 12'h101, bench.random_range(-32768, 32767), number);
    end
    drain();
    stop_and_drain();
    check_counters();
    bench.read_expect(edge_address(0, 0), bench.edge_word[0][0], OKAY);
    bench.read_expect(index_address(0, 0), 32'h0, OKAY);
    bench.check_all_accumulators();

    // A RUN write behind a table read may be refused or held, but must leave the read intact.
    flush();
    tready_must_be_low = 1'b0;
    fork
      axil_read_raw(edge_address(1, 2046), data, response, aborted);
      begin
        int unsigned reads_before;
        reads_before = read_handshakes;
        while (reads_outstanding == 0) begin
          ctl_step();
        end
        axil_write_ordered(CTRL_ADDRESS, 32'h1, 4'b1111, 0, other_response, other_aborted);
      end
    join
    if (response !== OKAY || data !== bench.edge_word[1][2046]) begin
      bench.fail($sformatf("table read with a RUN write behind it: %s %h, expected OKAY %h", response_name(response),
        data, bench.edge_word[1][2046]));
    end
    $display("RUN write behind a table read: %s", response_name(other_response));
    if (other_response === OKAY) begin
      tready_must_be_low = 1'b0;
      bench.read_expect(CTRL_ADDRESS, 32'h1, OKAY);
      set_run(1'b0);
    end else if (other_response === SLVERR) begin
      tready_must_be_low = 1'b1;
      bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    end else begin
      bench.fail($sformatf("RUN write behind a table read: %s", response_name(other_response)));
    end
    wait_idle();

    // BIST start behind a table read
    flush();
    fork
      axil_read_raw(accumulator_address(2, 511, FIELD_PUBLISHED), data, response, aborted);
      begin
        while (reads_outstanding == 0) begin
          ctl_step();
        end
        axil_write_ordered(BIST_CTRL_ADDRESS, 32'h1, 4'b1111, 0, other_response, other_aborted);
      end
    join
    if (response !== OKAY || data !== bench.expected_field(2, 511, FIELD_PUBLISHED)) begin
      bench.fail($sformatf("table read with a BIST start behind it: %s %h, expected OKAY %h", response_name(response),
        data, bench.expected_field(2, 511, FIELD_PUBLISHED)));
    end
    $display("BIST start behind a table read: %s", response_name(other_response));
    if (other_response !== OKAY) begin
      if (other_response !== SLVERR) begin
        bench.fail($sformatf("BIST start behind a table read: %s", response_name(other_response)));
      end
      bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, OKAY);
    end
    bench.forget_tables();
    read_register(STATUS_ADDRESS, data);
    if (!data[STATUS_BIST_BUSY]) begin
      bench.fail($sformatf("STATUS reads %h right after BIST start", data));
    end
    bench.write_expect(CTRL_ADDRESS, 32'h1, SLVERR);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    pulse_core_reset();
    wait_core_out_of_reset();
    read_register(BIST_STATUS_ADDRESS, data);
    if (data[2:0] != 3'b100) begin
      bench.fail($sformatf("BIST_STATUS reads %h after a core reset during BIST, expected ABORTED alone", data));
    end
  endtask

  // A completed BIST with ALL = 0 leaves all ones in every table word.
  task automatic check_tables_all_ones(int targets [4][4]);
    int sources [4] = '{12'h180, 12'h980, 0, 4095};
    int edges [6] = '{0, 1, 2, 3, 4, 2047};
    foreach (sources[slot]) begin
      bench.read_expect(index_address(sources[slot], 0), 32'h000007FF, OKAY);
      bench.read_expect(index_address(sources[slot], 1), 32'h0FFFFFFF, OKAY);
    end
    for (int partition = 0; partition < 4; partition++) begin
      foreach (edges[slot]) begin
        bench.read_expect(edge_address(partition, edges[slot]), 32'hFFFFFFFF, OKAY);
      end
      for (int bank = 0; bank < 4; bank++) begin
        bench.read_expect(accumulator_address(partition, targets[partition][bank], FIELD_VALUE), 32'hFFFFFFFF, OKAY);
        bench.read_expect(accumulator_address(partition, targets[partition][bank], FIELD_PUBLISHED), 32'hFFFFFFFF,
          OKAY);
        bench.read_expect(accumulator_address(partition, targets[partition][bank], FIELD_THRESHOLD), 32'h0000FFFF,
          OKAY);
        bench.read_expect(accumulator_address(partition, 511 - bank, FIELD_THRESHOLD), 32'h0000FFFF, OKAY);
      end
    end
    flush();
  endtask

  // memory BIST
  task automatic test_bist();
    logic [31:0] data;
    longint unsigned started;
    longint unsigned finished_cycle;
    int polls;
    int bist_targets [4][4];

    // A sub-bank keeps its last write in its write stage, so every sub-bank gets one before BIST, from a
    // tick in some and from a load in the others. BIST must leave none of them behind.
    bench.load_index(12'h180, 0, 4, 4, 4, 4);
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bist_targets[partition][bank] = 4 * (8 + 9 * partition + 5 * bank) + bank;
        bench.load_edge(partition, bank, bist_targets[partition][bank], 16'h0200 + 16'h0111 * bank);
        bench.load_accumulator(partition, bist_targets[partition][bank], 1000 * bank - 1500, 0, 0);
      end
    end
    set_run(1'b1);
    for (int number = 0; number < 4; number++) begin
      bench.send_tick(12'h180, bench.random_range(-32768, 32767), number);
    end
    stop_and_drain();
    bench.check_all_accumulators();
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if ((partition + bank) % 2 == 0) begin
          bench.load_field(partition, bist_targets[partition][bank], FIELD_THRESHOLD, 16'h1234 + bank);
        end
      end
    end
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, OKAY);
    flush();
    started = cycle;
    bench.forget_tables();
    bench.read_expect(STATUS_ADDRESS, 32'h3, OKAY);
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_FAIL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);

    // refused while it runs
    bench.write_expect(CTRL_ADDRESS, 32'h1, SLVERR);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.write_expect(edge_address(0, 0), 32'h12345678, SLVERR);
    bench.write_expect(accumulator_address(0, 5, FIELD_VALUE), 32'h1, SLVERR);
    bench.write_expect(index_address(12'h100, 0), 32'h5, SLVERR);
    bench.read_expect(edge_address(0, 0), 32'h0, SLVERR);
    bench.read_expect(index_address(12'h100, 0), 32'h0, SLVERR);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, SLVERR);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h3, SLVERR);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);

    // control reset during BIST
    wait_cycles(2000);
    pulse_control_reset();
    wait_cycles(20);
    read_register(STATUS_ADDRESS, data);
    if (!data[STATUS_BIST_BUSY]) begin
      bench.fail($sformatf("STATUS reads %h after a control reset during BIST", data));
    end
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.write_expect(CTRL_ADDRESS, 32'h1, SLVERR);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, SLVERR);

    // The partition engines are done after 5,120 cycles and the index pair runs on alone.
    flush();
    while (cycle < started + 5400) begin
      clk_step();
    end
    bench.read_expect(STATUS_ADDRESS, 32'h3, OKAY);
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_FAIL_ADDRESS, 32'h0, OKAY);

    // to completion
    polls = 0;
    forever begin
      wait_cycles(200);
      read_register(STATUS_ADDRESS, data);
      if (!data[STATUS_BIST_BUSY]) begin
        break;
      end
      polls++;
      if (polls > 300) begin
        bench.fail("BIST never finished");
        return;
      end
    end
    finished_cycle = cycle;
    figure("bist_cycles", longint'(finished_cycle - started));
    if (finished_cycle - started < 40960 || finished_cycle - started > 42000) begin
      bench.fail($sformatf("BIST with ALL = 0 took %0d cycles, expected 40,960 and a little overhead",
        finished_cycle - started));
    end
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(BIST_FAIL_ADDRESS, 32'h0, OKAY);
    wait_idle();
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
    check_tables_all_ones(bist_targets);

    // A core reset keeps the tables, so the background stays in every word.
    pulse_core_reset();
    wait_core_out_of_reset();
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
    check_tables_all_ones(bist_targets);

    // reload after BIST
    bench.load_index(12'h100, 0, 1, 2, 0, 1);
    for (int partition = 0; partition < 4; partition++) begin
      bench.load_edge(partition, 0, 5, 16'h0200);
      bench.load_edge(partition, 1, 6, -16'sh0300);
      bench.load_accumulator(partition, 5, 100, 0, 0);
      bench.load_accumulator(partition, 6, -100, 0, 0);
    end
    set_run(1'b1);
    for (int number = 0; number < 16; number++) begin
      bench.send_tick(12'h100, bench.random_range(-32768, 32767), number);
    end
    stop_and_drain();
    bench.check_all_accumulators();
    bench.read_expect(edge_address(2, 1), bench.edge_word[2][1], OKAY);
    check_counters();

    // core reset aborts BIST with ALL = 1
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h3, OKAY);
    bench.forget_tables();
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h2, OKAY);

    // The partitions sweep every background in 40,960 cycles, and fault-free macros set no fail bit on the
    // way. The index pair is still busy long after, so the run is ended by a core reset.
    for (int step = 0; step < 10; step++) begin
      wait_cycles(4200);
      bench.read_expect(BIST_FAIL_ADDRESS, 32'h0, OKAY);
      bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
      read_register(STATUS_ADDRESS, data);
      if (!data[STATUS_BIST_BUSY]) begin
        bench.fail($sformatf("STATUS reads %h during BIST with ALL = 1", data));
      end
    end
    pulse_core_reset();
    wait_core_out_of_reset();
    read_register(STATUS_ADDRESS, data);
    if (data[STATUS_BIST_BUSY]) begin
      bench.fail($sformatf("STATUS reads %h after a core reset during BIST", data));
    end
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h4, OKAY);
    bench.read_expect(BIST_FAIL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h2, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    pulse_control_reset();
    wait_cycles(20);
    read_register(BIST_STATUS_ADDRESS, data);
    if (data[2]) begin
      bench.fail($sformatf("BIST_STATUS reads %h after a control reset, ABORTED still set", data));
    end
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
  endtask

  // reset test tables
  task automatic load_reset_tables();
    for (int partition = 0; partition < 4; partition++) begin
      for (int target = 0; target < 8; target++) begin
        bench.load_accumulator(partition, 64 + target, bench.random_range(-100000, 100000), 0,
          (target < 3) ? 0 : bench.random_range(0, 40));
      end
      for (int edge_number = 0; edge_number < 16; edge_number++) begin
        bench.load_edge(partition, edge_number, 64 + ((edge_number % 4) + 4 * ((edge_number / 4) % 2)),
          bench.random_range(-20000, 20000));
      end
    end
    bench.load_index(12'h200, 0, 4, 4, 4, 4);
    bench.load_index(12'h201, 4, 4, 4, 4, 4);
    bench.load_index(12'hA02, 8, 4, 2, 3, 4);
    bench.load_index(12'hA03, 12, 4, 0, 1, 0);
  endtask

  task automatic reset_traffic(int tick_total);
    int reset_sources [4] = '{12'h200, 12'h201, 12'hA02, 12'hA03};
    for (int number = 0; number < tick_total; number++) begin
      bench.send_tick(reset_sources[bench.random_range(0, 3)], bench.random_range(-32768, 32767), number);
    end
  endtask

  // A core reset in traffic keeps, in each partition, the updates up to some point and at least those whose
  // events were sent. The bench finds that point and carries on from what it reads.
  task automatic check_cut(string what);
    for (int partition = 0; partition < 4; partition++) begin
      int targets [$];
      int observed_value [$];
      int observed_published [$];
      int cut;
      logic [31:0] data;
      for (int target = 0; target < 512; target++) begin
        if (bench.accumulator_loaded[partition][target] == 3'b111) begin
          targets.push_back(target);
          read_field(partition, target, FIELD_VALUE, data);
          observed_value.push_back(int'(data));
          read_field(partition, target, FIELD_PUBLISHED, data);
          observed_published.push_back(int'(data));
        end
      end
      cut = bench.find_cut(partition, targets, observed_value, observed_published);
      if (cut < 0) begin
        bench.fail($sformatf("%s: partition %0d matches no point of its %0d updates at or after the %0d with events sent",
          what, partition, bench.history[partition].size(), bench.received_updates[partition]));
      end else begin
        $display("%s: partition %0d kept %0d of %0d updates, %0d of them with events sent", what, partition, cut,
          bench.history[partition].size(), bench.received_updates[partition]);
      end
      foreach (targets[slot]) begin
        bench.accumulator_value[partition][targets[slot]] = observed_value[slot];
        bench.accumulator_published[partition][targets[slot]] = observed_published[slot];
      end
    end
    bench.start_history();
  endtask

  // accumulator reload
  task automatic reload_accumulators();
    for (int partition = 0; partition < 4; partition++) begin
      for (int target = 0; target < 8; target++) begin
        bench.load_field(partition, 64 + target, FIELD_VALUE, bench.random_range(-100000, 100000));
        bench.load_field(partition, 64 + target, FIELD_PUBLISHED, 0);
      end
    end
  endtask

  task automatic poll_until_core_out(output int polls);
    logic [31:0] status;
    polls = 0;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if (!status[STATUS_CORE_RESET]) begin
        return;
      end
      polls++;
      if (polls > 100) begin
        bench.fail("STATUS.CORE_RESET never fell");
        return;
      end
    end
  endtask

  // address and data together, full strobe
  task automatic present_write(logic [17:0] address, logic [31:0] data);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'b1111;
  endtask

  // Address and data go out together. Returns at the ctl_clk edge that took the later of the two.
  task automatic write_until_taken(logic [17:0] address, logic [31:0] data, output bit taken);
    bit address_taken;
    bit data_taken;
    int waited;
    ctl_step();
    present_write(address, data);
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < AXIL_TIMEOUT) begin
      ctl_step();
      if (seen.axil_awvalid && seen.axil_awready) begin
        address_taken = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (seen.axil_wvalid && seen.axil_wready) begin
        data_taken = 1'b1;
        axil_wvalid = 1'b0;
      end
      waited++;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    taken = address_taken && data_taken;
    if (!taken) begin
      bench.fail($sformatf("write to %h was never accepted", address));
    end
  endtask

  task automatic write_response(output logic [1:0] response, output bit answered);
    int waited;
    axil_bready = 1'b1;
    answered = 1'b0;
    response = '0;
    waited = 0;
    while (!answered && waited < AXIL_TIMEOUT) begin
      ctl_step();
      if (seen.axil_bvalid && seen.axil_bready) begin
        answered = 1'b1;
        response = seen.axil_bresp;
      end
      waited++;
    end
    axil_bready = 1'b0;
  endtask

  // BIST start met by a core reset
  logic [17:0] known_address [$];
  logic [31:0] known_word [$];

  task automatic load_known_words();
    known_address.delete();
    known_word.delete();
    bench.load_index(0, 11'h2A5, 5, 17, 33, 101);
    bench.load_index(2048, 11'h5A3, 99, 66, 3, 120);
    for (int word = 0; word < 2; word++) begin
      known_address.push_back(index_address(0, word));
      known_word.push_back((word == 0) ? 32'h2A5 : {4'b0, 7'd101, 7'd33, 7'd17, 7'd5});
      known_address.push_back(index_address(2048, word));
      known_word.push_back((word == 0) ? 32'h5A3 : {4'b0, 7'd120, 7'd3, 7'd66, 7'd99});
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int edge_number = 0; edge_number < 8; edge_number++) begin
        bench.load_edge(partition, edge_number, bench.random_range(0, 511), bench.random_range(0, 65535),
          bench.random_range(0, 127));
        known_address.push_back(edge_address(partition, edge_number));
        known_word.push_back(bench.edge_word[partition][edge_number]);
      end
      for (int target = 0; target < 4; target++) begin
        bench.load_accumulator(partition, target, bench.random_value(), bench.random_value(),
          bench.random_range(1, 65535));
        for (int field = 0; field < 3; field++) begin
          known_address.push_back(accumulator_address(partition, target, field));
          known_word.push_back(bench.expected_field(partition, target, field));
        end
      end
    end
  endtask

  // An OKAY start must have run far enough to be aborted, and a refused one must have left every table word.
  task automatic bist_start_cut(int delay);
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] data;
    bit taken;
    bit answered;
    int changed;
    int polls;
    pulse_control_reset();
    wait_idle();
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
    flush();
    write_until_taken(BIST_CTRL_ADDRESS, 32'h1, taken);
    if (!taken) begin
      return;
    end
    fork
      begin
        repeat (delay) begin
          clk_step();
        end
        rst_n = 1'b0;
        repeat (8) begin
          clk_step();
        end
        rst_n = 1'b1;
      end
      write_response(response, answered);
    join
    bench.ticks_since_core_reset = 0;
    bench.events_since_core_reset = 0;
    poll_until_core_out(polls);
    read_register(BIST_STATUS_ADDRESS, status);

    // The words are read only after a refusal. After an accepted start they are loaded again, since BIST
    // may have overwritten any of them.
    changed = 0;
    foreach (known_address[slot]) begin
      if (answered && response === OKAY) begin
        bench.write_expect(known_address[slot], known_word[slot], OKAY);
      end else begin
        read_register(known_address[slot], data);
        if (data !== known_word[slot]) begin
          changed++;
          bench.write_expect(known_address[slot], known_word[slot], OKAY);
        end
      end
    end
    $display("BIST start with rst_n %0d clk cycles after its handshake: %s, BIST_STATUS %h%s", delay,
      answered ? response_name(response) : "no response", status,
      (answered && response === OKAY) ? "" : $sformatf(", %0d of %0d words changed", changed, known_address.size()));
    if (!answered) begin
      bench.fail($sformatf("BIST start with rst_n %0d clk cycles after its handshake got no response", delay));
    end else if (response === OKAY) begin
      if (status !== 32'h4) begin
        bench.fail($sformatf("BIST start with rst_n %0d clk cycles after its handshake: OKAY, but BIST_STATUS %s",
          delay, $sformatf("reads %h, not ABORTED", status)));
      end
    end else if (response === SLVERR) begin
      if (status !== 32'h0 || changed != 0) begin
        bench.fail($sformatf("BIST start with rst_n %0d clk cycles after its handshake: SLVERR, but BIST_STATUS %s",
          delay, $sformatf("reads %h and %0d of %0d table words changed", status, changed, known_address.size())));
      end
    end else begin
      bench.fail($sformatf("BIST start with rst_n %0d clk cycles after its handshake: %s", delay,
        response_name(response)));
    end
    wait_idle();
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int polls;
    load_reset_tables();
    bench.start_history();
    bench.write_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h0, OKAY);
    set_run(1'b1);

    // minimum reset in traffic
    ready_percent = 70;
    reset_traffic(400);
    wait_cycles(bench.random_range(80, 200));
    pulse_core_reset();
    poll_until_core_out(polls);
    bench.load_field(2, 66, FIELD_THRESHOLD, 32'h00001234);
    bench.read_expect(accumulator_address(2, 66, FIELD_THRESHOLD), 32'h00001234, OKAY);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    check_counters();
    wait_cycles(100);
    if (bench.tick_queue.size() == 0) begin
      bench.fail("the traffic ended before the core reset");
    end
    check_cut("core reset in traffic");
    ready_percent = 100;
    reload_accumulators();
    bench.start_history();
    set_run(1'b1);
    drain(40000);
    stop_and_drain();
    check_counters();
    bench.check_all_accumulators();

    // event lost at the output
    set_run(1'b1);
    ready_hold_low = 1'b1;
    bench.send_tick(12'h200, 16'h3000, 77);
    while (!seen.reprice_valid) begin
      clk_step();
    end
    wait_cycles(20);
    set_run(1'b0);
    read_register(STATUS_ADDRESS, data);
    if (data[STATUS_IDLE]) begin
      bench.fail("STATUS.IDLE is 1 with an event waiting at the output");
    end
    bench.write_expect(accumulator_address(0, 64, FIELD_VALUE), 32'h0, SLVERR);
    pulse_core_reset();
    ready_hold_low = 1'b0;
    poll_until_core_out(polls);
    wait_cycles(100);
    bench.check_all_accumulators();
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    check_counters();

    // accesses during a long reset
    bench.write_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    flush();
    fork
      begin
        clk_step();
        rst_n = 1'b0;
        wait_cycles(200);
        rst_n = 1'b1;
        bench.ticks_since_core_reset = 0;
        bench.events_since_core_reset = 0;
      end
      begin
        wait_cycles(4);
        wait_status(STATUS_CORE_RESET, 1'b1, 100, "STATUS.CORE_RESET to rise");
        bench.write_expect(accumulator_address(1, 66, FIELD_VALUE), 32'h0000BEEF, SLVERR);
        bench.read_expect(accumulator_address(1, 66, FIELD_VALUE), 32'h0, SLVERR);
        bench.write_expect(edge_address(3, 3), 32'h0, SLVERR);
        bench.write_expect(index_address(12'h200, 1), 32'h0, SLVERR);
        bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, SLVERR);
        bench.write_expect(CTRL_ADDRESS, 32'h1, SLVERR);
        bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
        read_register(STATUS_ADDRESS, data);
        if (!data[STATUS_CORE_RESET]) begin
          bench.fail("the accesses during rst_n took longer than the reset");
        end
      end
    join
    poll_until_core_out(polls);
    bench.load_field(1, 66, FIELD_VALUE, 32'h00FEDCBA);
    bench.read_expect(accumulator_address(1, 66, FIELD_VALUE), 32'hFFFEDCBA, OKAY);
    bench.read_expect(edge_address(3, 3), bench.edge_word[3][3], OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);

    // BIST start right after reset
    pulse_core_reset();
    poll_until_core_out(polls);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, OKAY);
    bench.forget_tables();
    read_register(STATUS_ADDRESS, data);
    if (!data[STATUS_BIST_BUSY]) begin
      bench.fail($sformatf("STATUS reads %h after a BIST start", data));
    end
    wait_cycles(100);
    pulse_core_reset();
    poll_until_core_out(polls);
    bench.read_expect(BIST_STATUS_ADDRESS, 32'h4, OKAY);
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);

    // BIST start met by a core reset
    load_known_words();
    for (int delay = 0; delay <= 24; delay += 2) begin
      bist_start_cut(delay);
    end
  endtask

  // Write A goes out alone, and write B follows on each channel as soon as A has been taken there. ctl_rst_n
  // falls the given number of clk cycles after the ctl_clk edge that took the last of A, and is held for 4
  // ctl_clk cycles. Every write taken whole before the fall must be carried out, and any other is retried.
  task automatic two_writes_cut(int partition, int delay, output bit second_answered);
    string names [2] = '{"A", "B"};
    int target [2] = '{80, 81};
    logic [17:0] address [2];
    logic [31:0] data [2];
    bit address_taken [2];
    bit data_taken [2];
    int address_next;
    int data_next;
    int answers;
    int elapsed;
    int second_taken_at;
    int low;
    int waited;
    bit cut;
    bit released;
    logic [31:0] after;
    for (int slot = 0; slot < 2; slot++) begin
      address[slot] = accumulator_address(partition, target[slot], FIELD_THRESHOLD);
      data[slot] = 32'h0100 * (slot + 1) + delay;
      address_taken[slot] = 1'b0;
      data_taken[slot] = 1'b0;
    end
    address_next = 0;
    data_next = 0;
    answers = 0;
    elapsed = -1;
    second_taken_at = -1;
    low = 0;
    waited = 0;
    cut = 1'b0;
    released = 1'b0;
    second_answered = 1'b0;
    wait_idle();
    flush();
    ctl_step();
    present_write(address[0], data[0]);
    axil_bready = 1'b1;
    while (!released) begin
      clk_step();

      // handshakes at a ctl_clk edge
      if (ctl_clk && !cut) begin
        if (seen.axil_awvalid && seen.axil_awready) begin
          address_taken[address_next] = 1'b1;
          address_next++;
          if (address_next < 2) begin
            axil_awaddr = address[address_next];
          end else begin
            axil_awvalid = 1'b0;
          end
        end
        if (seen.axil_wvalid && seen.axil_wready) begin
          data_taken[data_next] = 1'b1;
          data_next++;
          if (data_next < 2) begin
            axil_wdata = data[data_next];
          end else begin
            axil_wvalid = 1'b0;
          end
        end
        if (seen.axil_bvalid && seen.axil_bready) begin
          if (seen.axil_bresp !== OKAY) begin
            bench.fail($sformatf("write %s to a threshold: %s", names[answers], response_name(seen.axil_bresp)));
          end
          answers++;
        end
        if (second_taken_at < 0 && address_taken[1] && data_taken[1]) begin
          second_taken_at = elapsed + 1;
        end
      end

      // control reset
      if (elapsed >= 0) begin
        elapsed++;
      end else if (address_taken[0] && data_taken[0]) begin
        elapsed = 0;
      end
      if (cut) begin
        low++;
        if (low == 8) begin
          ctl_rst_n = 1'b1;
          axil_abort = 1'b0;
          released = 1'b1;
        end
      end else if (elapsed == delay) begin
        ctl_rst_n = 1'b0;
        axil_abort = 1'b1;
        axil_idle_outputs();
        second_answered = (answers == 2);
        cut = 1'b1;
      end
      waited++;
      if (waited > 400 && !cut) begin
        bench.fail("write A was never accepted");
        axil_idle_outputs();
        return;
      end
    end
    $display("two writes, ctl_rst_n %0d clk cycles after A was taken: B taken %s, %0d answered", delay,
      (second_taken_at < 0) ? "never" : $sformatf("%0d clk cycles after A", second_taken_at), answers);

    // read back, retry the rest
    wait_idle();
    for (int slot = 0; slot < 2; slot++) begin
      read_field(partition, target[slot], FIELD_THRESHOLD, after);
      if (address_taken[slot] && data_taken[slot]) begin
        if (after !== data[slot]) begin
          bench.fail($sformatf("write %s, taken before ctl_rst_n fell %0d clk cycles after A, reads %h, not %h",
            names[slot], delay, after, data[slot]));
        end
        bench.accumulator_threshold[partition][target[slot]] = int'(data[slot]);
      end else begin
        if (after !== bench.expected_field(partition, target[slot], FIELD_THRESHOLD)) begin
          bench.fail($sformatf("write %s, not taken whole before the control reset, changed the threshold to %h",
            names[slot], after));
        end
        bench.load_field(partition, target[slot], FIELD_THRESHOLD, int'(data[slot]));
        bench.read_expect(address[slot], data[slot], OKAY);
      end
    end
  endtask

  // One threshold write, address and data together, goes out the given number of clk cycles after ctl_rst_n
  // falls (negative before), which phase 0 drops at a ctl_clk edge and phase 1 between two. The bench acts
  // as a master that is reset with the slave, so it withdraws VALID after the third ctl_clk edge of the
  // reset. Each channel reports the ctl_clk edge that took it: 0 before the fall, n for the nth edge after
  // it, -1 for none.
  task automatic write_at_reset_fall(int phase, int start, int partition, logic [31:0] data,
    output int address_edge, output int data_edge);
    int low_edges;
    int edge_number;
    address_edge = -1;
    data_edge = -1;
    low_edges = 0;
    wait_idle();
    flush();
    clk_step();
    while (ctl_clk != ((phase == 0) ? 1'b1 : 1'b0)) begin
      clk_step();
    end
    axil_bready = 1'b1;
    for (int step = -4; step <= 8; step++) begin
      if (step > -4) begin
        clk_step();
      end

      // handshakes at a ctl_clk edge
      if (ctl_clk) begin
        edge_number = ctl_rst_n ? 0 : low_edges + 1;
        if (seen.axil_awvalid && seen.axil_awready) begin
          address_edge = edge_number;
          axil_awvalid = 1'b0;
        end
        if (seen.axil_wvalid && seen.axil_wready) begin
          data_edge = edge_number;
          axil_wvalid = 1'b0;
        end
        if (seen.axil_bvalid && seen.axil_bready && seen.axil_bresp !== OKAY) begin
          bench.fail($sformatf("threshold write %0d clk cycles from the control reset: %s", start,
            response_name(seen.axil_bresp)));
        end
        if (!ctl_rst_n) begin
          low_edges++;
          if (low_edges >= 3) begin
            axil_awvalid = 1'b0;
            axil_wvalid = 1'b0;
          end
        end
      end

      // reset and write
      if (step == 0) begin
        ctl_rst_n = 1'b0;
        axil_abort = 1'b1;
      end
      if (step == start) begin
        present_write(accumulator_address(partition, 82, FIELD_THRESHOLD), data);
      end
      if (step == 8) begin
        ctl_rst_n = 1'b1;
        axil_abort = 1'b0;
        axil_idle_outputs();
      end
    end
  endtask

  // control reset alone
  task automatic test_control_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int unsigned ticks_before;
    longint unsigned released;
    int first_edge_cases;
    int second_edge_cases;
    int number;
    load_reset_tables();
    set_run(1'b1);

    // control reset in traffic
    ready_percent = 80;
    reset_traffic(300);
    wait_cycles(bench.random_range(60, 150));
    pulse_control_reset();
    released = ctl_cycle;
    axil_read_raw(ID_ADDRESS, data, response, aborted, 1'b0);
    figure("control_reset_to_reply_cycles", longint'(ctl_cycle - released));
    if (response !== OKAY || data !== ID_VALUE) begin
      bench.fail($sformatf("ID read right after the control reset: %s %h", response_name(response), data));
    end
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h0, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    ticks_before = bench.ticks_accepted;
    for (int waited = 0; waited < 4000 && bench.pending_events() != 0; waited++) begin
      clk_step();
    end
    if (bench.ticks_accepted != ticks_before) begin
      bench.fail("ticks accepted after a control reset cleared RUN");
    end
    if (bench.pending_events() != 0) begin
      bench.fail($sformatf("%0d events still due 4,000 cycles after a control reset", bench.pending_events()));
    end
    if (bench.tick_queue.size() == 0) begin
      bench.fail("the traffic ended before the control reset");
    end
    bench.read_expect(TICK_COUNT_ADDRESS, bench.ticks_since_core_reset, OKAY);
    set_run(1'b1);
    drain(40000);
    ready_percent = 100;
    stop_and_drain();
    check_counters();
    bench.check_all_accumulators();

    // read cut by the reset
    for (int trial = 0; trial < 6; trial++) begin
      int old_target;
      int new_target;
      logic [31:0] new_data;
      old_target = 64 + trial;
      new_target = 71 - trial % 2;
      wait_idle();
      bench.load_field(trial % 4, old_target, FIELD_THRESHOLD, 16'h1000 + trial);
      bench.load_field(trial % 4, new_target, FIELD_THRESHOLD, 16'h2000 + trial);
      axil_fixed_delay = (trial >= 4) ? 100000 : 0;
      flush();
      fork
        axil_read_raw(accumulator_address(trial % 4, old_target, FIELD_THRESHOLD), data, response, aborted);
        begin
          while (reads_outstanding == 0) begin
            ctl_step();
          end

          // Trials 4 and 5 hold rready low, so that the reply is waiting when the reset comes.
          if (trial >= 4) begin
            while (!seen.axil_rvalid) begin
              ctl_step();
            end
            axil_fixed_delay = 0;
          end else begin
            repeat (trial) begin
              ctl_step();
            end
          end
          pulse_control_reset();
        end
      join
      if (trial == 1 || trial == 5) begin
        axil_read_raw(ID_ADDRESS, new_data, response, aborted, 1'b0);
        if (response !== OKAY || new_data !== ID_VALUE) begin
          bench.fail($sformatf("ID read right after a control reset: %s %h", response_name(response), new_data));
        end
      end else begin
        axil_read_raw(accumulator_address(trial % 4, new_target, FIELD_THRESHOLD), new_data, response, aborted, 1'b0);
        $display("table read right after a control reset, trial %0d: %s %h", trial, response_name(response),
          new_data);
        if (response === SLVERR) begin
          if (new_data !== 32'h0) begin
            bench.fail($sformatf("SLVERR read returned %h", new_data));
          end
        end else if (response !== OKAY || new_data !== 32'h2000 + trial) begin
          bench.fail($sformatf("table read right after a control reset: %s %h, expected SLVERR or OKAY %h",
            response_name(response), new_data, 32'h2000 + trial));
        end
      end
      wait_idle();
      bench.read_expect(accumulator_address(trial % 4, old_target, FIELD_THRESHOLD), 32'h1000 + trial, OKAY);
      bench.read_expect(accumulator_address(trial % 4, new_target, FIELD_THRESHOLD), 32'h2000 + trial, OKAY);
    end
    axil_fixed_delay = 0;

    // write cut by the reset
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] after;
      wait_idle();
      flush();
      fork
        axil_write_ordered(accumulator_address(trial, 67, FIELD_VALUE), 32'h00ABCDEF - trial, 4'b1111, 0, response,
          aborted);
        begin
          while (write_addresses_outstanding == 0 || write_data_outstanding == 0) begin
            ctl_step();
          end
          repeat (2 * trial) begin
            ctl_step();
          end
          pulse_control_reset();
        end
      join
      wait_idle();
      read_field(trial, 67, FIELD_VALUE, after);
      $display("table write cut by a control reset, trial %0d: reads %h", trial, after);
      if (after === 32'(sign_extend_24(24'(32'h00ABCDEF - trial)))) begin
        bench.accumulator_value[trial][67] = sign_extend_24(24'(after));
      end else if (after !== bench.expected_field(trial, 67, FIELD_VALUE)) begin
        bench.fail($sformatf("table write cut by a control reset left %h, neither old %h nor new %h", after,
          bench.expected_field(trial, 67, FIELD_VALUE), 32'h00ABCDEF - trial));
      end
      bench.read_expect(accumulator_address(trial, 67, FIELD_THRESHOLD), bench.expected_field(trial, 67,
        FIELD_THRESHOLD), OKAY);
      bench.read_expect(accumulator_address(trial, 67, FIELD_PUBLISHED), bench.expected_field(trial, 67,
        FIELD_PUBLISHED), OKAY);
    end

    // two writes outstanding
    for (int partition = 0; partition < 4; partition++) begin
      bench.load_accumulator(partition, 80, 0, 0, 16'h0F0F);
      bench.load_accumulator(partition, 81, 0, 0, 16'h0F0F);
    end
    for (int delay = 0; delay <= 120; delay++) begin
      bit second_answered;
      two_writes_cut(delay % 4, delay, second_answered);
      if (second_answered) begin
        break;
      end
      if (delay == 120) begin
        bench.fail("write B was still unanswered 120 clk cycles after A was taken");
      end
    end

    // single write at the reset fall
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    for (int partition = 0; partition < 4; partition++) begin
      bench.load_accumulator(partition, 82, 0, 0, 16'h0F0F);
    end
    first_edge_cases = 0;
    second_edge_cases = 0;
    number = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int start = -4; start <= 6; start++) begin
        int partition;
        int address_edge;
        int data_edge;
        logic [31:0] held;
        logic [31:0] written;
        logic [31:0] after;
        partition = number % 4;
        held = bench.expected_field(partition, 82, FIELD_THRESHOLD);
        written = 32'h4000 + number;
        write_at_reset_fall(phase, start, partition, written, address_edge, data_edge);
        wait_idle();
        read_field(partition, 82, FIELD_THRESHOLD, after);
        $display("write %0d clk cycles from the control reset, phase %0d: AW edge %0d, W edge %0d, reads %h",
          start, phase, address_edge, data_edge, after);
        if (address_edge == 1 || data_edge == 1) begin
          first_edge_cases++;
        end
        if (address_edge == 2 || data_edge == 2) begin
          second_edge_cases++;
        end
        if (address_edge >= 0 && data_edge >= 0) begin
          if (after !== written) begin
            bench.fail($sformatf("write taken at ctl_clk edges %0d and %0d of a control reset reads %h, not %h",
              address_edge, data_edge, after, written));
          end
        end else if (after !== held) begin
          bench.fail($sformatf("write not taken whole at a control reset (AW edge %0d, W edge %0d) left %h, not %h",
            address_edge, data_edge, after, held));
        end
        bench.accumulator_threshold[partition][82] = int'(after);
        number++;
      end
    end
    $display("writes taken at the reset fall: %0d cases at the first ctl_clk edge, %0d at the second",
      first_edge_cases, second_edge_cases);
    if (second_edge_cases == 0) begin
      bench.fail("no write was taken at the second ctl_clk edge after ctl_rst_n fell");
    end

    set_run(1'b1);
    reset_traffic(50);
    stop_and_drain();
    check_counters();
  endtask

  // both resets together
  task automatic after_both_resets();
    int polls;
    poll_until_core_out(polls);
    bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
    check_counters();
  endtask

  // A positive lead drops rst_n that many clk cycles before ctl_rst_n, a negative one ctl_rst_n first. Each
  // reset is held for its own length, so they rise apart.
  task automatic pulse_reset_pair(int phase, int lead, int control_length);
    int core_fall;
    int core_rise;
    int control_fall;
    int control_rise;
    int last;
    flush();
    clk_step();
    while (ctl_clk != ((phase == 0) ? 1'b1 : 1'b0)) begin
      clk_step();
    end
    core_fall = (lead < 0) ? -lead : 0;
    core_rise = core_fall + 8;
    control_fall = (lead > 0) ? lead : 0;
    control_rise = control_fall + 2 * control_length;
    last = (core_rise > control_rise) ? core_rise : control_rise;
    for (int step = 0; step <= last; step++) begin
      if (step == core_fall) begin
        rst_n = 1'b0;
      end
      if (step == core_rise) begin
        rst_n = 1'b1;
      end
      if (step == control_fall) begin
        ctl_rst_n = 1'b0;
        axil_abort = 1'b1;
        axil_idle_outputs();
      end
      if (step == control_rise) begin
        ctl_rst_n = 1'b1;
        axil_abort = 1'b0;
      end
      if (step < last) begin
        clk_step();
      end
    end
    bench.ticks_since_core_reset = 0;
    bench.events_since_core_reset = 0;
  endtask

  task automatic test_both_resets();
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    load_reset_tables();
    bench.start_history();

    // resets in traffic
    for (int trial = 0; trial < 4; trial++) begin
      set_run(1'b1);
      ready_percent = (trial % 2 == 0) ? 100 : 60;
      reset_traffic(200);
      wait_cycles(bench.random_range(20, 150));
      pulse_both_resets(trial % 2);
      after_both_resets();
      wait_idle();
      if (trial < 2) begin
        check_cut($sformatf("both resets in traffic, trial %0d", trial));
      end else begin
        reload_accumulators();
        bench.start_history();
      end
    end
    ready_percent = 100;

    // resets across an access
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 14; offset++) begin
        int partition;
        logic [31:0] written;
        logic [31:0] after;
        partition = offset % 4;
        written = 32'h00300000 + 16 * offset + phase;
        wait_idle();
        flush();
        fork
          if (offset % 2 == 0) begin
            axil_write_ordered(accumulator_address(partition, 68, FIELD_VALUE), written, 4'b1111, 0, response,
              aborted);
          end else begin
            axil_read_raw(accumulator_address(partition, 68, FIELD_VALUE), data, response, aborted);
          end
          begin
            repeat (offset) begin
              ctl_step();
            end
            pulse_both_resets(phase);
          end
        join
        if (!aborted && response !== OKAY) begin
          bench.fail($sformatf("access finished before both resets at offset %0d: %s", offset,
            response_name(response)));
        end
        if (!aborted && offset % 2 == 1 && data !== bench.expected_field(partition, 68, FIELD_VALUE)) begin
          bench.fail($sformatf("read finished before both resets at offset %0d: %h", offset, data));
        end
        after_both_resets();
        wait_idle();
        read_field(partition, 68, FIELD_VALUE, after);
        if (!aborted && offset % 2 == 0 && after !== written) begin
          bench.fail($sformatf("write answered OKAY before both resets at offset %0d, but reads %h", offset, after));
        end
        if (offset % 2 == 0 && after === written) begin
          bench.accumulator_value[partition][68] = int'(written);
        end else if (after !== bench.expected_field(partition, 68, FIELD_VALUE)) begin
          bench.fail($sformatf("access cut by both resets at offset %0d left %h, expected %h", offset, after,
            bench.expected_field(partition, 68, FIELD_VALUE)));
        end
        bench.read_expect(accumulator_address(partition, 68, FIELD_THRESHOLD), bench.expected_field(partition,
          68, FIELD_THRESHOLD),
          OKAY);
        bench.read_expect(accumulator_address(partition, 68, FIELD_PUBLISHED), bench.expected_field(partition,
          68, FIELD_PUBLISHED),
          OKAY);
      end
    end

    // final traffic
    set_run(1'b1);
    reset_traffic(100);
    stop_and_drain();
    check_counters();
    bench.check_all_accumulators();

    // both resets at their minimum lengths, either first
    bench.write_expect(FLAGS_ADDRESS, 32'h1, OKAY);
    for (int control_length = 4; control_length <= 8; control_length += 4) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int lead = -8; lead <= 8; lead++) begin
          int polls;
          string first;
          first = (lead < 0) ? $sformatf("ctl_rst_n first by %0d", -lead) : $sformatf("rst_n first by %0d", lead);
          bench.read_expect(FLAGS_ADDRESS, 32'h0, OKAY);
          pulse_reset_pair(phase, lead, control_length);
          poll_until_core_out(polls);
          read_register(FLAGS_ADDRESS, data);
          if (data !== 32'h1) begin
            bench.fail($sformatf("FLAGS reads %h after both resets, %s clk cycles (phase %0d, %0d ctl_clk cycles low)",
              data, first, phase, control_length));
          end
          bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
          bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
          bench.write_expect(FLAGS_ADDRESS, 32'h1, OKAY);
        end
      end
    end
    check_counters();

    // Both resets during BIST read as after power-up, with ABORTED at 0, whichever falls first. BIST overwrites
    // the tables, so this comes last.
    for (int trial = 0; trial < 4; trial++) begin
      int polls;
      int phase;
      int lead;
      int all;
      longint unsigned started;
      phase = trial % 2;
      all = (trial == 1 || trial == 2) ? 1 : 0;
      lead = (trial < 2) ? 0 : ((trial == 2) ? -7 : 7);
      bench.write_expect(BIST_CTRL_ADDRESS, (all == 1) ? 32'h3 : 32'h1, OKAY);
      flush();
      started = cycle;
      bench.forget_tables();
      bench.read_expect(STATUS_ADDRESS, 32'h3, OKAY);
      flush();
      wait_cycles(bench.random_range(200, 3000));
      pulse_both_resets(phase, 8, lead);
      $display("both resets low from cycle %0d, %0d cycles after the BIST start (phase %0d, lead %0d, ALL = %0d)",
        both_resets_fell, both_resets_fell - started, phase, lead, all);
      poll_until_core_out(polls);
      bench.read_expect(ID_ADDRESS, ID_VALUE, OKAY);
      bench.read_expect(CTRL_ADDRESS, 32'h0, OKAY);
      bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
      bench.read_expect(FLAGS_ADDRESS, 32'h1, OKAY);
      bench.read_expect(BIST_CTRL_ADDRESS, 32'h0, OKAY);
      bench.read_expect(BIST_STATUS_ADDRESS, 32'h0, OKAY);
      bench.read_expect(BIST_FAIL_ADDRESS, 32'h0, OKAY);
      check_counters();
      bench.read_expect(LANES_ADDRESS, 32'd4, OKAY);
    end
  endtask

  // reprice backpressure
  task automatic test_backpressure();
    int unsigned ticks_before;
    int stall_cycles;
    logic [31:0] data;
    load_reset_tables();
    set_run(1'b1);

    // long stall
    ready_hold_low = 1'b1;
    reset_traffic(300);
    stall_cycles = 0;
    wait_cycles(300);
    ticks_before = bench.ticks_accepted;
    wait_cycles(300);
    if (bench.ticks_accepted != ticks_before) begin
      bench.fail($sformatf("%0d ticks accepted during a 600-cycle reprice stall",
        bench.ticks_accepted - ticks_before));
    end
    if (seen.tick_tready) begin
      bench.fail("tick_tready still 1 after a 600-cycle reprice stall");
    end
    read_register(STATUS_ADDRESS, data);
    if (data[STATUS_IDLE]) begin
      bench.fail("STATUS.IDLE is 1 during a reprice stall");
    end
    ready_hold_low = 1'b0;
    drain(40000);

    // random stalls
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = (phase == 0) ? 50 : (phase == 1) ? 10 : (phase == 2) ? 90 : 30;
      tick_valid_percent = (phase == 3) ? 70 : 100;
      reset_traffic(100);
      drain(40000);
    end
    tick_valid_percent = 100;

    // stalls in bursts
    ready_percent = 100;
    reset_traffic(150);
    for (int burst = 0; burst < 12; burst++) begin
      ready_hold_low = 1'b1;
      wait_cycles(bench.random_range(1, 80));
      ready_hold_low = 1'b0;
      wait_cycles(bench.random_range(1, 40));
    end
    drain(40000);

    // held event keeps core busy
    ready_hold_low = 1'b1;
    bench.send_tick(12'h200, 16'h2000, 1);
    wait_cycles(60);
    set_run(1'b0);
    read_register(STATUS_ADDRESS, data);
    if (data[STATUS_IDLE]) begin
      bench.fail("STATUS.IDLE is 1 with an event waiting at the output");
    end
    bench.write_expect(accumulator_address(0, 64, FIELD_VALUE), 32'h0, SLVERR);
    bench.read_expect(edge_address(0, 0), 32'h0, SLVERR);
    ready_hold_low = 1'b0;
    ready_percent = 100;
    stop_and_drain();

    // A tick with a single event retires its tag as soon as the event reaches the output register, so from
    // then on only the held output keeps IDLE at 0.
    bench.load_index(12'h2F0, 0, 1, 0, 0, 0);
    set_run(1'b1);
    ready_hold_low = 1'b1;
    bench.send_tick(12'h2F0, 16'h1800, 2);
    while (!seen.reprice_valid) begin
      clk_step();
    end
    wait_cycles(20);
    set_run(1'b0);
    bench.read_expect(STATUS_ADDRESS, 32'h0, OKAY);
    bench.read_expect(accumulator_address(0, 64, FIELD_VALUE), 32'h0, SLVERR);
    bench.write_expect(BIST_CTRL_ADDRESS, 32'h1, SLVERR);
    flush();
    ready_hold_low = 1'b0;
    stop_and_drain();
    bench.read_expect(STATUS_ADDRESS, 32'h1, OKAY);
    check_counters();
    bench.check_all_accumulators();
  endtask
