// Kazbek-ED testbench runs, included in kazbek_ed_tb

  // counter deltas between the last two snapshots
  longint first_time;
  logic [63:0] first_counters [LANES][4];

  function automatic void keep_snapshot();
    first_time = snap_time;
    foreach (snap_counters[lane, k]) begin
      first_counters[lane][k] = snap_counters[lane][k];
    end
  endfunction

  function automatic longint counter_delta(int lane, int k);
    return longint'(snap_counters[lane][k] - first_counters[lane][k]);
  endfunction

  // full-mask lanes compare every word: 72 bits a cycle on both slicers
  function automatic int check_bit_counts(logic [7:0] lanes);
    longint cycles;
    int     percent;
    cycles = snap_time - first_time;
    percent = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      longint link_bits;
      longint eye_bits;
      longint least;
      int     lane_percent;
      link_bits = counter_delta(lane, 1);
      eye_bits = counter_delta(lane, 3);
      least = (link_bits < eye_bits) ? link_bits : eye_bits;
      if (!lanes[lane]) begin
        continue;
      end
      if (link_bits != eye_bits || link_bits != 72 * cycles) begin
        fail($sformatf("lane %0d: link bits +%0d, eye bits +%0d over %0d cycles", lane, link_bits, eye_bits, cycles));
      end
      lane_percent = (cycles > 0) ? int'(100 * least / (72 * cycles)) : 0;
      if (lane_percent < percent) begin
        percent = lane_percent;
      end
    end
    return percent;
  endfunction

  function automatic void check_link_errors(logic [7:0] lanes, longint errors [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && counter_delta(lane, 0) != errors[lane]) begin
        fail($sformatf("lane %0d: link errors +%0d, injected %0d", lane, counter_delta(lane, 0), errors[lane]));
      end
    end
  endfunction

  // clean locked lanes under their masks: every word compared, no link errors, the eye errors of the setting
  function automatic void check_masked_counts(logic [7:0] lanes);
    longint cycles;
    cycles = snap_time - first_time;
    for (int lane = 0; lane < LANES; lane++) begin
      longint bits;
      longint per_word;
      if (!lanes[lane]) begin
        continue;
      end
      bits = popcount72(model.lane_mask[lane]);
      per_word = eye_errors(phy_profile[lane], lane, int'(last_setting[lane][12:7]), int'(last_setting[lane][6:0]),
                            model.lane_mask[lane]);
      if (counter_delta(lane, 0) != 0 || counter_delta(lane, 1) != bits * cycles || counter_delta(lane, 3) != bits * cycles
          || counter_delta(lane, 2) != per_word * cycles) begin
        fail($sformatf("lane %0d, mask %h: over %0d cycles link errors +%0d, link bits +%0d, eye errors +%0d, eye bits +%0d",
                       lane, model.lane_mask[lane], cycles, counter_delta(lane, 0), counter_delta(lane, 1),
                       counter_delta(lane, 2), counter_delta(lane, 3)));
      end
    end
  endfunction

  // answer of a bin read that may meet bin updates
  function automatic tx_packet read_bins_during_sweep(int lane, int address, int count);
    kazbek_answer answer;
    logic [63:0]  beats[$];
    logic [63:0]  choices[$];
    answer = new();
    beats.push_back(header(OP_READ, lane, 0, address, count));
    answer.add({OP_READ_DATA, beats[0][55:0]});
    for (int word = 0; word < count; word++) begin
      model.bin_choices(lane, address + word, choices);
      answer.add(choices[0], model.bin_known[lane][address + word] ? '1 : '0);
      for (int k = 1; k < choices.size(); k++) begin
        answer.allowed[word + 1].push_back(choices[k]);
      end
    end
    return send_custom(beats, answer);
  endfunction

  // a finished lane holds the last point and reports it
  task automatic check_held_at_end(logic [7:0] lanes);
    logic [63:0] words[$];
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      read_words(2, lane, 0, 1, words);
      if (words[0][3:0] != 4'b1011 || words[0][24:16] != 9'd511) begin
        fail($sformatf("lane %0d: LANE_STATE %h after its sweep set", lane, words[0]));
      end
      if (last_setting[lane] !== {6'(grid_phase(model.swept_grid, 511)), 7'(grid_threshold(model.swept_grid, 511))}) begin
        fail($sformatf("lane %0d: outputs at %h after its sweep set", lane, last_setting[lane]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  task automatic test_workload();
    logic [7:0] lanes;
    int         percent;
    int         latency;
    lanes = 8'hff;
    power_up();
    gap_percent = 5;
    ready_percent = 90;
    load_table(0, 127);
    load_table(128, 255);
    set_targets(294, 477);
    set_grid(3, 2, 4, 8);
    set_timing(6, 2, 1, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      phy_lag[lane] = lane % 3;
    end
    enable_lanes(lanes);
    check_locks(lanes, 1);
    snapshot();
    keep_snapshot();

    foreach (injected[lane]) begin
      injected[lane] = 0;
    end
    inject_on = 1;
    fakeram_trace_pkg::bank_writes.delete();
    fakeram_trace_pkg::trace_on = 1;
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    fakeram_trace_pkg::trace_on = 0;
    track_points = 0;
    inject_on = 0;
    wait_main(40);
    snapshot();
    percent = check_bit_counts(lanes);
    check_link_errors(lanes, injected);
    check_held_at_end(lanes);
    $display("FIGURE compared_pct %0d", percent);

    for (int lane = 0; lane < LANES; lane++) begin
      check_points(lane, 1, 1);
    end
    if (fakeram_trace_pkg::bank_writes.size() > 0) begin
      latency = bin_update_cycles(lanes);
      $display("FIGURE bin_update_cycles %0d", latency);
    end else begin
      $display("note: no bank writes traced, bin update latency not measured");
    end

    read_all(0, lanes);
    void'(command(CMD_START_FIT));
    wait_fit();
    read_all(1, lanes);
  endtask

  // ------------------------------------------------------------------
  realtime shortest_reset;

  // Resets in mid-traffic at offsets across a long answer and a long load. Snapshots are taken before
  // each reset, and after a main reset they read 0 until the next SNAPSHOT.
  task automatic test_reset_alone(bit main);
    logic [7:0] lanes;
    lanes = 8'h81;
    power_up();
    shortest_reset = minimum_reset();
    gap_percent = 20;
    ready_percent = 70;
    load_table(0, 255);
    set_grid(0, 2, 0, 8);
    set_timing(4, 0, 1, 1);
    enable_lanes(lanes);
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    track_points = 0;

    for (int trial = 0; trial < 16; trial++) begin
      int offset;
      offset = trial * 11 + $urandom % 11;
      set_grid(trial + 1, 3, 2 * trial, 5);
      wait_idle();
      void'(command(CMD_SNAPSHOT));
      void'(read_request(0, 0, 128 * (trial % 4), 128));
      load_table(64, 82);
      void'(read_request(4, 0, 2, 3));
      void'(read_request(0, 7, trial, 1 + trial));
      wait_fabric(offset);
      reset_fall(main, !main);
      void'(read_request(4, 0, 1, 3));
      void'(read_request(0, 7, 100 + trial, 30 + trial));
      void'(read_request(3, trial % LANES, 0, 4));
      void'(read_request(2, (trial + 7) % LANES, 1, 4));
      reset_rise(main, !main, shortest_reset + 0.1 * ($urandom % 40));
      wait_idle();
      if (main && (phy_eye_phase !== '0 || phy_eye_threshold !== '0)) begin
        fail("phase and threshold outputs not 0 after the main reset");
      end
    end

    // A main reset between packets, tlast low while the stream idles: no packet was open, so the
    // next one is taken whole.
    if (main) begin
      for (int trial = 0; trial < 4; trial++) begin
        wait_idle();
        idle_last_low = 1;
        wait_fabric(4);
        reset_fall(1, 0);
        set_grid(trial + 20, 1, trial, 2);
        void'(read_request(4, 0, 2, 1));
        reset_rise(1, 0, shortest_reset);
        wait_idle();
        idle_last_low = 0;
      end
    end
    model.forget_memories();
  endtask

  // ------------------------------------------------------------------
  task automatic test_reset_short();
    realtime minimum;
    int      span;
    // random start: clocks run, resets high, no assumption on the state
    wait_main(20 + $urandom % 40);
    minimum = minimum_reset();

    // Offsets run over every clk_main cycle from a read's first beat until its three-word answer has
    // left: the read's clk_main and clk_fabric cycles, four beats, and a cycle of each synchronizer.
    span = int'(cycles_time(READ_MAIN_CYCLES + 1, READ_FABRIC_CYCLES + 5) / (2.0 * main_half));
    reset_fall(1, 1);
    reset_rise(1, 1, minimum);
    powered = 1;
    check_reset_values();
    gap_percent = 0;
    ready_percent = 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < span; offset++) begin
        tx_packet packet;
        set_grid(offset + 1, kind + 1, offset, 3);
        void'(read_request(4, 0, 2, 1));
        wait_idle();
        packet = read_request(4, 0, 2, 3);
        while (!packet.started) begin
          @(negedge clk_main);
        end
        wait_main(offset);
        reset_fall(kind != 1, kind != 0);
        void'(read_request(4, 0, 1, 4));
        reset_rise(kind != 1, kind != 0, minimum);
        wait_idle();
      end
    end

    check_reset_overlap(1, minimum);
    check_reset_overlap(0, minimum);
  endtask

  // Overlapping resets: a main reset falls from 12 clk_main cycles before to 36 after the end of a fabric
  // reset or of another main reset, each of the minimum length, with a global read waiting on s_axis.
  // The main logic leaves reset about 20 clk_main cycles after rst_main_n rises, so s_axis_tready high
  // within 16 cycles of the rise is early.
  localparam int MAIN_EXIT_CYCLES = 16;
  localparam int OVERLAP_FIRST = -12;
  localparam int OVERLAP_LAST = 36;

  bit      ready_watch = 0;
  realtime early_ready = -1;

  task automatic watch_early_ready();
    while (ready_watch) begin
      @(negedge clk_fabric);
      if (early_ready < 0 && s_axis_tready === 1'b1 && rst_main_n === 1'b1
          && $realtime - main_pin_rise < cycles_time(MAIN_EXIT_CYCLES, 0)) begin
        early_ready = $realtime - main_pin_rise;
      end
    end
  endtask

  task automatic overlap_resets(bit fabric_first, int offset, realtime minimum, output string problem);
    tx_packet packet;
    bit       second_fell;
    longint   rise_main;
    realtime  limit;
    problem = "";
    wait_idle();
    wait_main(8 + $urandom % 8);
    early_ready = -1;
    ready_watch = 1;
    fork
      watch_early_ready();
    join_none

    // first reset, and the read that waits behind it
    reset_fall(!fabric_first, fabric_first);
    packet = read_request(4, 0, 2, 3);
    second_fell = 0;
    fork
      begin
        #(minimum);
        // Two main resets share the pin, so the later one keeps it low.
        if (fabric_first || !second_fell) begin
          reset_rise(!fabric_first, fabric_first, 0);
        end
      end
      begin
        wait_main(int'($floor(minimum / (2.0 * main_half))) + offset);
        reset_fall(1, 0);
        second_fell = 1;
        reset_rise(1, 0, minimum);
      end
    join
    rise_main = main_rises;

    // A read taken between the resets may be lost in the later one. Another read takes its place, with
    // a header of its own so that the scoreboard can tell their answers apart.
    if (packet.started) begin
      packet = read_request(4, 0, 1, 4);
    end
    limit = $realtime + cycles_time(32, 10);
    while (!packet.started && $realtime < limit) begin
      @(negedge clk_fabric);
    end

    // the read after both resets is answered
    if (!packet.started) begin
      problem = "READ not taken within 32 clk_main and 8 clk_fabric cycles of the later rise";
    end else begin
      limit = $realtime + cycles_time(64, 32);
      while (!packet_finished(packet) && $realtime < limit) begin
        @(negedge clk_fabric);
      end
      if (!packet_finished(packet)) begin
        problem = $sformatf("READ taken %0d clk_main cycles after rst_main_n rose got no answer",
                            packet.taken_main - rise_main);
        packet.answer.optional = 1;
        foreach (expected[k]) begin
          if (expected[k] == packet.answer) begin
            expected.delete(k);
            break;
          end
        end
      end
    end
    ready_watch = 0;

    if (early_ready >= 0) begin
      problem = {$sformatf("s_axis_tready high %0d clk_main cycles after rst_main_n rose",
                           int'(early_ready / (2.0 * main_half))), (problem == "") ? "" : ", ", problem};
    end
  endtask

  // Every offset runs, and the failing ones are reported together.
  task automatic check_reset_overlap(bit fabric_first, realtime minimum);
    string name;
    string offsets;
    string first;
    int    count;
    name = fabric_first ? "fabric reset, then main reset" : "main reset, then main reset";
    offsets = "";
    first = "";
    count = 0;
    for (int offset = OVERLAP_FIRST; offset <= OVERLAP_LAST; offset++) begin
      string problem;
      overlap_resets(fabric_first, offset, minimum, problem);
      if (problem != "") begin
        $display("%s %0d clk_main cycles after the first rise: %s", name, offset, problem);
        offsets = {offsets, $sformatf(" %0d", offset)};
        if (count == 0) begin
          first = $sformatf("at %0d, %s", offset, problem);
        end
        count++;
      end
    end
    if (count > 0) begin
      fail($sformatf("%s: %0d of %0d offsets failed (%s), first %s", name, count, OVERLAP_LAST - OVERLAP_FIRST + 1,
                     offsets.substr(1, offsets.len() - 1), first));
    end
  endtask

  // ------------------------------------------------------------------
  task automatic test_memory();
    logic [7:0] lanes;
    logic [63:0] state;
    int         reached_goal;
    lanes = 8'h99;
    power_up();
    gap_percent = 5;
    ready_percent = 95;
    load_table(0, 255);
    set_targets(300, 500);
    set_grid(0, 2, 0, 8);
    set_timing(4, 0, 1, 1);
    enable_lanes(lanes);
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    read_all(0, lanes | 8'h02);

    // random memories, another origin
    fill_memories(2);
    load_table(0, 255);
    set_grid(17, 1, 9, 7);
    set_timing(4, 1, 2, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      phy_lag[lane] = lane % 2;
    end
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    read_all(0, lanes);
    void'(command(CMD_START_FIT));
    wait_fit();
    read_all(1, lanes);

    // stopped set: bin_words not reached keep the fill
    fill_memories(1);
    set_grid(5, 2, 3, 8);
    set_timing(5, 0, 1, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      phy_lag[lane] = 0;
    end
    start_sweep_tracked();
    reached_goal = 150 + $urandom % 100;
    while (change_cycles[0].size() < reached_goal) begin
      @(negedge clk_main);
    end
    void'(command(CMD_STOP_SWEEP));
    do begin
      global_state(state);
    end while (state[16]);
    track_points = 0;
    model.sweep_active = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int reached;
      reached = change_cycles[lane].size() - 1;
      if (!lanes[lane]) begin
        continue;
      end
      for (int point = 0; point < GRID_POINTS; point++) begin
        if (point < reached - 1) begin
          model.bin_words[lane][point] = model.bin_after(lane, point, 1);
        end else if (point <= reached + 1) begin
          model.bin_known[lane][point] = 0;
        end
      end
    end
    read_all(0, lanes);
  endtask

  // ------------------------------------------------------------------
  task automatic test_disturb();
    logic [7:0] lanes;
    lanes = 8'h99;
    power_up();
    gap_percent = 5;
    ready_percent = 95;
    set_grid(1, 2, 2, 8);
    set_timing(4, 0, 1, 1);
    enable_lanes(lanes);
    disturb_spacing = 7;
    disturb_span = 5;
    disturb_on = 1;
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    disturb_on = 0;
    track_points = 0;
    read_all(0, lanes);

    // repeated dwells with a settle cycle
    set_timing(4, 1, 3, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      phy_lag[lane] = lane % 2;
      disturb_changes[lane] = 0;
      disturb_count[lane] = 0;
    end
    disturb_spacing = 9;
    disturb_span = 14;
    wait_locked(lanes);
    disturb_on = 1;
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    disturb_on = 0;
    track_points = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && disturb_count[lane] < 2 * disturb_span) begin
        fail($sformatf("lane %0d: only %0d disturbances", lane, disturb_count[lane]));
      end
    end
    read_all(0, lanes);
  endtask

  // ------------------------------------------------------------------
  function automatic void faulty(logic [63:0] beats[$]);
    void'(send(beats));
    void'(read_request(4, 0, 2, 3));
  endfunction

  function automatic void faulty_header(logic [7:0] opcode, int lane, int target, int address, int count, int length);
    logic [63:0] beats[$];
    beats.push_back(header(opcode, lane, target, address, count));
    for (int k = 1; k < length; k++) begin
      beats.push_back({8'h40, 56'(k)});
    end
    faulty(beats);
  endfunction

  // random configuration of every lane, read back, then its effect on the counters
  task automatic test_lane_config();
    logic [7:0]  enabled;
    logic [63:0] control;

    // every mask bit of every lane written both ways and read back, so that no stuck bit hides behind
    // the random rounds
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(write_config(3, lane, 1, pattern ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555));
        void'(write_config(3, lane, 2, pattern ? 64'haa : 64'h55));
        void'(read_request(3, lane, 0, 4));
      end
      wait_idle();
    end

    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(write_config(3, lane, 1, {$urandom, $urandom}));
        void'(write_config(3, lane, 2, {$urandom, $urandom}));
        control = {$urandom, $urandom};
        control[3:1] = chance(10) ? 3'(5 + $urandom % 3) : 3'($urandom % 5);
        write_control(lane, control);
        void'(read_request(3, lane, 0, 4));
        void'(read_request(2, lane, 0, 1));
      end
      wait_idle();
    end

    // The third round's masks stay; every lane runs.
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(lane, 1, int'(model.lane_control[lane][3:1]), model.lane_control[lane][4]);
    end
    wait_locked(8'hff);
    check_locks(8'hff, 1);
    void'(command(CMD_CLEAR_COUNTERS));
    wait_main(50);
    snapshot();
    keep_snapshot();
    wait_main(150);
    snapshot();
    check_masked_counts(8'hff);

    // a disabled lane reads unlocked, the others stay locked
    enabled = 8'hff;
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(lane, 0, phy_code[lane], phy_invert[lane]);
      enabled[lane] = 1'b0;
      check_locks(enabled, 1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      void'(write_config(3, lane, 1, '1));
      void'(write_config(3, lane, 2, '1));
    end
  endtask

  // fabric rises after a clk_main rise, up to and including a later fabric rise
  function automatic int fabric_rises_after(longint main_rise, longint fabric_rise);
    int count;
    count = 0;
    for (longint rise = fabric_rise; rise > fabric_rise - 64; rise--) begin
      if (fabric_rise_time[rise % 256] <= main_rise_time[main_rise % 256]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // Global reads into an idle block, timed against both clocks
  task automatic check_read_latency(int trials);
    for (int trial = 0; trial < trials; trial++) begin
      tx_packet packet;
      int       earliest;
      int       latest;
      wait_idle();
      wait_main(64 + $urandom % 8);
      answer_rise = 0;
      packet = read_request(4, 0, $urandom % 5, 1);
      wait_packet(packet);
      earliest = fabric_rises_after(packet.taken_main + READ_MAIN_CYCLES, answer_rise);
      latest = fabric_rises_after(packet.taken_main + READ_MAIN_CYCLES + 1, answer_rise);
      if (answer_rise == 0 || earliest < READ_FABRIC_CYCLES || latest > READ_FABRIC_CYCLES + 1) begin
        fail($sformatf("global read answered %0d fabric cycles after its request, %0d after its clk_main cycle %0d, expected %0d or %0d after cycle %0d or %0d",
                       answer_rise - packet.taken_fabric, earliest, READ_MAIN_CYCLES, READ_FABRIC_CYCLES,
                       READ_FABRIC_CYCLES + 1, READ_MAIN_CYCLES, READ_MAIN_CYCLES + 1));
      end
      if (verbose) begin
        $display("global read: %0d fabric cycles after its request, %0d after clk_main cycle %0d",
                 answer_rise - packet.taken_fabric, earliest, READ_MAIN_CYCLES);
      end
    end
  endtask

  task automatic test_packets();
    logic [7:0] lanes;
    logic [63:0] beats[$];
    lanes = 8'h03;
    power_up();
    gap_percent = 30;
    ready_percent = 60;
    load_table(0, 255);
    set_targets(294, 477);
    set_grid(2, 2, 1, 8);

    // register masks and read-back
    void'(write_config(4, 0, 2, '1));
    void'(write_config(4, 0, 4, '1));
    void'(write_config(3, 6, 1, 64'h0123_4567_89ab_cdef));
    void'(write_config(3, 6, 2, '1));
    void'(write_config(3, 6, 3, 64'h1234));
    void'(read_request(4, 0, 0, 5));
    void'(read_request(3, 6, 0, 4));
    void'(write_config(3, 6, 1, '1));
    set_grid(2, 2, 1, 8);
    set_targets(294, 477);
    set_timing(4, 0, 1, 1);

    // lanes past the end
    for (int lane = 8; lane < 16; lane++) begin
      faulty_header(OP_READ, lane, lane % 4, 0, 1, 1);
    end
    faulty_header(OP_WRITE_CONFIG, 9, 3, 1, 0, 2);

    // ranges, counts and targets
    faulty_header(OP_READ, 0, 0, 500, 13, 1);
    faulty_header(OP_READ, 1, 0, 511, 2, 1);
    void'(read_request(0, 1, 384, 128));
    faulty_header(OP_READ, 2, 1, 127, 2, 1);
    faulty_header(OP_READ, 3, 1, 0, 129, 1);
    faulty_header(OP_READ, 4, 2, 4, 2, 1);
    faulty_header(OP_READ, 5, 3, 0, 5, 1);
    faulty_header(OP_READ, 6, 4, 1, 5, 1);
    faulty_header(OP_READ, 7, 4, 0, 0, 1);
    faulty_header(OP_READ, 0, 0, 0, 0, 1);
    for (int target = 5; target < 16; target += 3) begin
      faulty_header(OP_READ, 0, target, 0, 1, 1);
    end
    void'(read_request(2, 7, 0, 5));
    void'(read_request(1, 7, 0, 128));

    // opcodes and lengths
    faulty_header(8'h00, 0, 0, 0, 0, 1);
    faulty_header(8'h11, 1, 2, 3, 4, 3);
    faulty_header(OP_READ_DATA, 0, 4, 2, 1, 1);
    faulty_header(8'hff, 0, 0, 0, 0, 2);
    faulty_header(OP_WRITE_CONFIG, 0, 4, 2, 0, 1);
    faulty_header(OP_WRITE_CONFIG, 0, 4, 2, 0, 3);
    faulty_header(OP_COMMAND, 0, 0, CMD_SNAPSHOT, 0, 2);
    faulty_header(OP_READ, 0, 4, 2, 3, 2);
    faulty_header(OP_LOAD_TABLE, 0, 0, 0, 0, 1);

    // commands and registers
    faulty_header(OP_COMMAND, 0, 0, 0, 0, 1);
    faulty_header(OP_COMMAND, 0, 0, 7, 0, 1);
    faulty_header(OP_COMMAND, 0, 0, 16'h0103, 0, 1);
    beats.delete();
    beats.push_back(header(OP_WRITE_CONFIG, 0, 3, 4, 0));
    beats.push_back('0);
    faulty(beats);
    beats[0] = header(OP_WRITE_CONFIG, 2, 3, 100, 0);
    faulty(beats);
    for (int address = 0; address < 6; address += 1) begin
      if (address == 0 || address == 1 || address == 5) begin
        beats[0] = header(OP_WRITE_CONFIG, 0, 4, address, 0);
        faulty(beats);
      end
    end
    for (int code = 5; code < 8; code++) begin
      beats[0] = header(OP_WRITE_CONFIG, 1, 3, 0, 0);
      beats[1] = {59'h0, 1'b0, 3'(code), 1'b1};
      faulty(beats);
    end
    beats[0] = header(OP_WRITE_CONFIG, 1, 2, 0, 0);
    faulty(beats);
    beats[0] = header(OP_WRITE_CONFIG, 1, 7, 0, 0);
    faulty(beats);

    // table addresses
    faulty_header(OP_LOAD_TABLE, 0, 0, 3, 0, 3);
    faulty_header(OP_LOAD_TABLE, 0, 0, 256, 0, 2);
    beats.delete();
    beats.push_back(header(OP_LOAD_TABLE, 0, 0, 250, 0));
    for (int entry = 250; entry < 262; entry += 2) begin
      beats.push_back({table_entry(entry + 1), table_entry(entry)});
    end
    faulty(beats);
    check_reset_values();
    wait_idle();
    test_lane_config();

    // busy
    enable_lanes(lanes);
    void'(command(CMD_START_SWEEP));
    faulty_header(OP_COMMAND, 0, 0, CMD_START_SWEEP, 0, 1);
    faulty_header(OP_COMMAND, 0, 0, CMD_START_FIT, 0, 1);
    wait_sweep(lanes, 0);
    read_all(0, lanes);
    void'(command(CMD_START_FIT));
    beats.delete();
    beats.push_back(header(OP_LOAD_TABLE, 0, 0, 0, 0));
    for (int entry = 0; entry < 64; entry += 2) begin
      beats.push_back(64'h0);
    end
    faulty(beats);
    faulty_header(OP_COMMAND, 0, 0, CMD_START_FIT, 0, 1);
    faulty_header(OP_COMMAND, 0, 0, CMD_START_SWEEP, 0, 1);
    wait_fit();
    read_all(1, lanes);
    void'(command(CMD_RESYNC));
    void'(command(CMD_CLEAR_COUNTERS));
    wait_locked(lanes);
    check_read_latency(24);
  endtask

  // ------------------------------------------------------------------
  task automatic test_sweep_timing();
    logic [7:0] lanes;
    int         settings [4][4];
    logic [63:0] state;
    lanes = 8'hff;
    settings = '{'{5, 1, 2, 1}, '{2, 0, 0, 2}, '{9, 2, 1, 1}, '{4, 2, 3, 0}};
    power_up();
    gap_percent = 10;
    ready_percent = 90;
    enable_lanes(lanes);
    for (int set = 0; set < 4; set++) begin
      int dwell;
      int settle;
      int repeats;
      int passes;
      dwell = settings[set][0];
      settle = settings[set][1];
      repeats = settings[set][2];
      passes = settings[set][3];
      phy_lag[0] = settle;
      phy_lag[5] = $urandom % (settle + 1);
      set_grid(4 * set + 1, 2, 3 * set + 2, 8);
      set_timing(dwell, settle, repeats, passes);
      start_sweep_tracked();
      do begin
        int lane;
        int count;
        lane = chance(75) ? 0 : 5;
        count = 1 + $urandom % 128;
        wait_packet(read_bins_during_sweep(lane, $urandom % (GRID_POINTS - count + 1), count));
        global_state(state);
      end while (state[16]);
      model.finish_sweep();
      track_points = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        check_points(lane, timing_passes(model.swept_timing), 1);
      end
      read_all(0, lanes);
    end
  endtask

  // ------------------------------------------------------------------
  task automatic test_fit_read();
    logic [7:0] lanes;
    int         delays [4];
    lanes = 8'hff;
    delays = '{0, 110, 550, 1660};
    power_up();
    gap_percent = 5;
    ready_percent = 95;
    load_table(0, 255);
    set_targets(294, 477);
    set_grid(3, 2, 4, 8);
    set_timing(4, 0, 1, 1);
    enable_lanes(lanes);
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    track_points = 0;
    void'(command(CMD_START_FIT));
    wait_fit();
    read_all(1, lanes);

    foreach (delays[trial]) begin
      kazbek_answer answer;
      logic [63:0]  beats[$];
      logic [63:0]  earlier [CONTOUR_WORDS];
      answer = new();
      set_targets(250 + 40 * trial, 560 - 30 * trial);
      wait_idle();
      beats.push_back(header(OP_READ, 2, 1, 0, 128));
      answer.add({OP_READ_DATA, beats[0][55:0]});
      answer.other.push_back({OP_READ_DATA, beats[0][55:0]});
      for (int word = 0; word < CONTOUR_WORDS; word++) begin
        earlier[word] = model.contours[2][word];
        answer.add(earlier[word], model.contour_known[2][word] ? '1 : '0);
      end
      model.fit_lane(2);
      for (int word = 0; word < CONTOUR_WORDS; word++) begin
        answer.other.push_back(model.contours[2][word]);
        model.contours[2][word] = earlier[word];
      end
      void'(command(CMD_START_FIT));
      wait_main(delays[trial]);
      void'(send_custom(beats, answer));
      void'(read_request(0, 2, 64 * trial, 128));
      void'(read_request(3, 1, 0, 4));
      wait_fit();
      read_all(1, (trial == 3) ? lanes : 8'h07);
    end

    check_fit_reset(4);
    fit_under_stepped_masks();
  endtask

  // A one-lane fit shows fit active clear about 3,250 clk_main cycles after the edge that takes START_FIT.
  localparam int FIT_LANE_CYCLES = 4_000;

  // START_FIT cut by a fabric reset whose pin falls 0 to 16 sixteenths of a fabric cycle after the edge that takes
  // the command. The fit may be lost or may run to its end, but the block must not stay busy, and the next START_FIT
  // must be taken. Only one lane stays enabled to keep the fits short.
  task automatic check_fit_reset(int lane);
    logic [7:0] lanes;
    string      stuck;
    string      refused;
    string      dropped;
    int         lost;
    int         whole;
    int         longest;
    lanes = 8'(1 << lane);
    stuck = "";
    refused = "";
    dropped = "";
    lost = 0;
    whole = 0;
    longest = 0;
    for (int other = 0; other < LANES; other++) begin
      if (!lanes[other]) begin
        set_lane(other, 0, phy_code[other], phy_invert[other]);
      end
    end
    check_locks(lanes, 1);

    for (int offset = 0; offset <= 16; offset++) begin
      tx_packet     packet;
      kazbek_answer contours;
      kazbek_answer refusal;
      logic [63:0]  beats[$];
      logic [63:0]  earlier [CONTOUR_WORDS];
      logic [63:0]  later [CONTOUR_WORDS];
      logic [63:0]  state;
      longint       start;
      bit           cleared;
      bit           ran;

      // New targets each time, so that a fit that ran shows in every valid contour word.
      set_targets(200 + 23 * offset, 600 - 19 * offset);
      wait_idle();
      for (int word = 0; word < CONTOUR_WORDS; word++) begin
        earlier[word] = model.contours[lane][word];
      end
      model.fit_lane(lane);
      for (int word = 0; word < CONTOUR_WORDS; word++) begin
        later[word] = model.contours[lane][word];
        model.contours[lane][word] = earlier[word];
      end

      // fabric pin falls after the edge that takes START_FIT
      packet = command(CMD_START_FIT);
      do begin
        @(posedge clk_fabric);
      end while (tx_current != packet || !s_axis_tvalid || s_axis_tready !== 1'b1);
      start = main_cycle;
      #(offset * 2.0 * fabric_half / 16.0);
      rst_fabric_n = 1'b0;
      fabric_reset_falls();
      reset_rise(0, 1, minimum_reset());

      cleared = 0;
      while (!cleared && main_cycle - start < FIT_LANE_CYCLES) begin
        global_state(state);
        cleared = !state[17];
      end
      if (!cleared) begin
        stuck = $sformatf("%s %0d", stuck, offset);
      end else begin
        if (main_cycle - start > longest) begin
          longest = int'(main_cycle - start);
        end

        // contours either all from before or all from the new fit
        contours = new();
        beats.delete();
        beats.push_back(header(OP_READ, lane, 1, 0, CONTOUR_WORDS));
        contours.add({OP_READ_DATA, beats[0][55:0]});
        contours.other.push_back({OP_READ_DATA, beats[0][55:0]});
        for (int word = 0; word < CONTOUR_WORDS; word++) begin
          contours.add(earlier[word]);
          contours.other.push_back(later[word]);
        end
        wait_packet(send_custom(beats, contours));

        // fit done may rise a cycle after fit active falls, so it is judged from a later read
        global_state(state);
        ran = 1;
        for (int word = 0; word < CONTOUR_WORDS; word++) begin
          if (contours.got.size() != CONTOUR_WORDS + 1 || contours.got[word + 1] !== later[word]) begin
            ran = 0;
          end
        end
        if (ran) begin
          whole++;
          for (int word = 0; word < CONTOUR_WORDS; word++) begin
            model.contours[lane][word] = later[word];
          end
          if (!state[18]) begin
            fail($sformatf("fabric reset %0d/16 fabric cycle after START_FIT: contours written, GLOBAL_STATE %h",
                           offset, state));
          end
        end else begin
          lost++;
          dropped = $sformatf("%s %0d", dropped, offset);
        end
        model.fit_active = 0;
        model.fit_done = state[18];
      end

      // The next START_FIT must be taken. Its busy error is expected here only to be caught and reported below,
      // so it is made optional once the command is in, and no answer is the right outcome.
      beats.delete();
      beats.push_back(header(OP_COMMAND, 0, 0, CMD_START_FIT, 0));
      refusal = model.error_answer(beats[0], ERR_BUSY);
      packet = send_custom(beats, refusal);
      while (!packet.started) begin
        @(negedge clk_fabric);
      end
      refusal.optional = 1;
      model.fit_active = 1;
      model.fit_done = 0;
      global_state(state);
      if (refusal.done) begin
        refused = $sformatf("%s %0d", refused, offset);
      end

      // A main reset clears a stuck fit. The lane is then enabled again and a whole fit gives known contours.
      if (!cleared || refusal.done) begin
        reset_fall(1, 0);
        reset_rise(1, 0, minimum_reset());
        wait_idle();
        set_lane(lane, 1, phy_code[lane], phy_invert[lane]);
        wait_locked(lanes);
        void'(command(CMD_START_FIT));
      end
      wait_fit();
    end

    if (stuck != "") begin
      fail($sformatf("fit active still set %0d clk_main cycles after START_FIT and a fabric reset at offsets%s %s",
                     FIT_LANE_CYCLES, stuck, "(sixteenths of a fabric cycle)"));
    end
    if (refused != "") begin
      fail($sformatf("START_FIT answered with the busy error after the fit and fabric reset at offsets%s", refused));
    end
    $display("START_FIT cut by a fabric reset at 17 offsets: %0d fits lost (offsets%s), %0d whole, %0d stuck",
             lost, (dropped == "") ? " none" : dropped, whole, 17 - lost - whole);
    $display("fit active clear at most %0d clk_main cycles after START_FIT", longest);
    read_all(1, lanes);
  endtask

  // A fit takes the compared bits of a point as the sweep's passes, repeats and dwell times the number
  // of bits in the lane's mask, and looks the Q table up at the difference of two logarithms in quarter
  // steps of a power of two. With one pass, one repeat and a dwell of 4, a mask of 32 bits lies on the
  // lowest count of its step, and one of 31 bits on the highest count of the step below: one bit fewer
  // in the first, or one more in the second, moves the table index of every point that the fit takes.
  // Bytes 0 to 7 of each shape hold 0 to 7 bits, rising or falling with the byte, and the high byte 3
  // or 4, so that a count that takes one low byte's bits in place of another's differs from the mask's
  // in every shape and leaves its step in two of them.
  localparam int MASK_SHAPES = 4;

  function automatic logic [71:0] stepped_mask(int shape);
    logic [71:0] mask;
    for (int b = 0; b < 8; b++) begin
      int          ones;
      logic [15:0] twice;
      ones = (shape % 2 == 0) ? b : 7 - b;
      twice = {2{8'((9'd1 << ones) - 9'd1)}} << b;
      mask[8*b +: 8] = twice[15:8];
    end
    // shapes 0 and 3 hold 31 bits, shapes 1 and 2 hold 32
    mask[71:64] = (shape == 0 || shape == 3) ? 8'h07 : 8'h0f;
    return mask;
  endfunction

  // Contours of every lane under its stepped mask, read and compared with the model's. The model is
  // asked for each lane's contours with one bit more or one bit fewer in the mask, toward the edge of
  // the step, and at least one valid word must change, so that the check can see a count off by one.
  localparam int STEPPED_VALID_WORDS = 16;

  task automatic fit_under_stepped_masks();
    logic [7:0]  lanes;
    logic [71:0] masks [LANES];
    int          valid [LANES];
    int          moved [LANES];
    string       counts;
    lanes = 8'hff;
    for (int lane = 0; lane < LANES; lane++) begin
      masks[lane] = stepped_mask(lane % MASK_SHAPES);
      void'(write_config(3, lane, 1, masks[lane][63:0]));
      void'(write_config(3, lane, 2, 64'(masks[lane][71:64])));
    end
    set_targets(294, 477);
    set_grid(3, 2, 4, 8);
    set_timing(4, 0, 1, 1);
    enable_lanes(lanes);
    check_locks(lanes, 1);
    start_sweep_tracked();
    wait_sweep(lanes, 0);
    track_points = 0;
    void'(command(CMD_START_FIT));
    wait_fit();
    read_all(1, lanes);

    counts = "";
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] expected [CONTOUR_WORDS];
      logic [71:0] off_by_one;
      int          bits;
      bits = popcount72(masks[lane]);
      valid[lane] = 0;
      moved[lane] = 0;
      for (int word = 0; word < CONTOUR_WORDS; word++) begin
        expected[word] = model.contours[lane][word];
        if (model.contour_known[lane][word] && expected[word][63]) begin
          valid[lane]++;
        end
      end
      // a 32-bit mask loses its lowest bit, a 31-bit mask gains bit 71
      off_by_one = masks[lane];
      if (bits == 32) begin
        off_by_one = off_by_one & (off_by_one - 72'd1);
      end else begin
        off_by_one[71] = 1'b1;
      end
      model.lane_mask[lane] = off_by_one;
      model.fit_lane(lane);
      for (int word = 0; word < CONTOUR_WORDS; word++) begin
        if (model.contours[lane][word] !== expected[word]) begin
          moved[lane]++;
        end
        model.contours[lane][word] = expected[word];
      end
      model.lane_mask[lane] = masks[lane];
      if (bits != 31 && bits != 32) begin
        fail($sformatf("lane %0d: stepped mask %h holds %0d bits, not 31 or 32", lane, masks[lane], bits));
      end
      if (valid[lane] < STEPPED_VALID_WORDS || moved[lane] == 0) begin
        fail($sformatf("lane %0d, mask %h of %0d bits: %0d valid contour words, %0d of them moved by a bit %s",
                       lane, masks[lane], bits, valid[lane], moved[lane], (bits == 32) ? "fewer" : "more"));
      end
      counts = $sformatf("%s %0d/%0d", counts, valid[lane], moved[lane]);
    end
    $display("fit under stepped masks, valid contour words and those a mask bit off would move, by lane:%s", counts);
  endtask

  // ------------------------------------------------------------------


  task automatic test_hunt();
    bit          inverts [LANES];
    longint      errors [LANES];
    logic [63:0] word;
    inverts = '{0, 0, 1, 1, 1, 1, 0, 0};
    power_up();
    gap_percent = 10;
    ready_percent = 90;
    for (int trial = 0; trial < 7; trial++) begin
      longint start;

      // every lane runs every pattern over the trials
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane(lane, 1, (lane + trial) % 5, inverts[(lane + 3 * trial) % LANES]);
      end
      wait_locked(8'hff);
      check_locks(8'hff, 1);
      void'(command(CMD_CLEAR_COUNTERS));
      wait_idle();

      // ready low for 12 words, then one seed bit wrong in word trial after the seed
      @(negedge clk_main);
      start = main_cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        phy_ready_low[lane] = 12;
        hunt_word[lane] = 13 + trial;
      end
      wait_main(12 + trial + 30);
      wait_locked(8'hff);
      snapshot();
      keep_snapshot();
      for (int lane = 0; lane < LANES; lane++) begin
        longint seeded;
        seeded = (trial >= 5) ? 1 : 0;
        if (snap_counters[lane][0] != seeded) begin
          fail($sformatf("lane %0d, seed error in word %0d: %0d link errors after lock, expected %0d", lane, trial,
                         snap_counters[lane][0], seeded));
        end
        errors[lane] = 0;
      end

      // errors after lock count exactly
      for (int k = 0; k < 3; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int count;
          count = 1 + $urandom % 8;
          phy_main_flips[lane] = random_flips(count);
          errors[lane] += count;
        end
        wait_main(3);
      end
      wait_main(20);
      snapshot();
      check_link_errors(8'hff, errors);
      void'(check_bit_counts(8'hff));
    end

    // one word with ready low and a few errors: never compared, and the lane hunts again
    wait_locked(8'hff);
    snapshot();
    keep_snapshot();
    @(negedge clk_main);
    for (int lane = 0; lane < LANES; lane++) begin
      phy_ready_low[lane] = 1;
      phy_ready_errors[lane] = 1 + $urandom % 8;
      errors[lane] = 0;
    end
    wait_main(30);
    wait_locked(8'hff);
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = 1 + $urandom % 8;
        phy_main_flips[lane] = random_flips(count);
        errors[lane] += count;
      end
      wait_main(3);
    end
    wait_main(20);
    snapshot();
    check_link_errors(8'hff, errors);
    for (int lane = 0; lane < LANES; lane++) begin
      longint cycles;
      cycles = snap_time - first_time;
      if (counter_delta(lane, 1) != counter_delta(lane, 3) || counter_delta(lane, 1) % 72 != 0
          || counter_delta(lane, 1) > 72 * (cycles - 6)) begin
        fail($sformatf("lane %0d: a ready-low word left link bits +%0d, eye bits +%0d over %0d cycles", lane,
                       counter_delta(lane, 1), counter_delta(lane, 3), cycles));
      end
    end

    // nine errors make a bad word: not counted, and the lane hunts again
    keep_snapshot();
    for (int lane = 0; lane < LANES; lane++) begin
      phy_main_flips[lane] = random_flips(9);
    end
    wait_main(40);
    wait_locked(8'hff);
    snapshot();
    for (int lane = 0; lane < LANES; lane++) begin
      if (counter_delta(lane, 0) != 0 || counter_delta(lane, 1) >= 72 * (snap_time - first_time)) begin
        fail($sformatf("lane %0d: a bad word gave %0d link errors and %0d link bits over %0d cycles", lane,
                       counter_delta(lane, 0), counter_delta(lane, 1), snap_time - first_time));
      end
    end
    read_one(2, 3, 0, word);
    slip_under_masks(0);
    slip_under_masks(4);
  endtask

  // A slip of PRBS31 under masks of 4 to 72 bits. The link errors that a lane counts after the slip
  // cover the words before the one at which it left LOCKED, and that word must be the bad word of the
  // block rule at some block phase, within twice the block less a word. The lane then seeds again.
  // The sizes move by rotation lanes, so that over two slips every lane sees a partial mask.
  task automatic slip_under_masks(int rotation);
    int          mask_sizes [8];
    logic [7:0]  lanes;
    logic [71:0] masks [LANES];
    int          errors [LANES][$];
    int          words;
    mask_sizes = '{8, 72, 16, 4, 9, 30, 12, 72};
    lanes = 8'((1 << LANES) - 1);
    words = 256;

    for (int lane = 0; lane < LANES; lane++) begin
      int bits;
      bits = mask_sizes[(lane + rotation) % 8];
      masks[lane] = (bits == 72) ? '1 : random_flips(bits);
      void'(write_config(3, lane, 1, masks[lane][63:0]));
      void'(write_config(3, lane, 2, 64'(masks[lane][71:64])));
      set_lane(lane, 1, 4, 0);
    end
    wait_locked(lanes);
    check_locks(lanes, 1);
    snapshot();
    keep_snapshot();

    // every lane's next word from another phase, and the masked errors of the words from there on
    // The jump is set after a rising edge, so the word driven at the next falling edge is the first
    // one of the slip.
    @(posedge clk_main);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [30:0] expected;
      logic [30:0] sent;
      phy_jump[lane] = 1 + $urandom % 4096;
      expected = phy_state[lane];
      sent = phy_state[lane];
      prbs_skip(phy_code[lane], sent, phy_jump[lane]);
      for (int word = 0; word < words; word++) begin
        logic [71:0] difference;
        difference = prbs_word(phy_code[lane], expected) ^ prbs_word(phy_code[lane], sent);
        errors[lane].push_back(popcount72(difference & masks[lane]));
      end
    end
    wait_main(64);
    wait_locked(lanes);
    snapshot();

    for (int lane = 0; lane < LANES; lane++) begin
      int     bits;
      int     blocks;
      int     left;
      longint covered;
      bit     ruled;
      bits = mask_sizes[(lane + rotation) % 8];
      blocks = sync_block_words(bits);
      covered = 0;
      left = 0;
      foreach (errors[lane][word]) begin
        if (covered + errors[lane][word] > counter_delta(lane, 0)) begin
          left = word + 1;
          break;
        end
        covered += errors[lane][word];
      end
      ruled = 0;
      for (int phase = 0; phase < blocks; phase++) begin
        ruled = ruled || (sync_bad_word(bits, phase, errors[lane]) == left);
      end
      if (left == 0) begin
        fail($sformatf("lane %0d, %0d mask bits: %0d link errors since the slip, still LOCKED after %0d words",
                       lane, bits, counter_delta(lane, 0), words));
      end else if (covered != counter_delta(lane, 0) || !ruled || left > 2 * blocks - 1) begin
        fail($sformatf("lane %0d, %0d mask bits: %0d link errors since the slip cover %0d words, expected a bad word within %0d",
                       lane, bits, counter_delta(lane, 0), left - 1, 2 * blocks - 1));
      end else if (verbose) begin
        $display("lane %0d, %0d mask bits: left LOCKED at word %0d of the slip after %0d link errors, bound %0d",
                 lane, bits, left, covered, 2 * blocks - 1);
      end
    end

    // seeded again on the new phase
    keep_snapshot();
    wait_main(150);
    snapshot();
    check_masked_counts(lanes);
  endtask

  // ------------------------------------------------------------------
  task automatic test_long_count();
    logic [7:0]  live;
    logic [63:0] load;
    longint      cycles;
    live = 8'h3f;
    power_up();
    gap_percent = 10;
    ready_percent = 90;
    phy_profile[1] = EYE_WIDE;
    model.profile[1] = EYE_WIDE;
    for (int lane = 0; lane < 6; lane++) begin
      set_lane(lane, 1, (lane + 2) % 5, lane % 2);
    end
    void'(write_config(3, 2, 1, 64'hffff_0000_ffff_ffff));
    void'(write_config(3, 2, 2, 64'h0f));
    wait_locked(live);
    void'(command(CMD_CLEAR_COUNTERS));
    wait_main(300);

    // near the top of 48 bits
    for (int lane = 0; lane < 6; lane++) begin
      load = 64'h1_0000_0000_0000 - 1000 - 72 * lane;
      void'(write_config(3, lane, 3, load));
    end
    void'(read_request(3, 4, 0, 4));
    wait_idle();
    wait_main(100);
    snapshot();
    for (int lane = 0; lane < 6; lane++) begin
      load = 64'h1_0000_0000_0000 - 1000 - 72 * lane;
      if (lane != 2 && (snap_counters[lane][1] < 64'h1_0000_0000_0000 || snap_counters[lane][1] > 64'h1_0000_1000_0000
          || (snap_counters[lane][1] - load) % 72 != 0 || snap_counters[lane][1] - load > snap_counters[lane][3])) begin
        fail($sformatf("lane %0d: link bits %h after loading %h, eye bits %h", lane, snap_counters[lane][1], load,
                       snap_counters[lane][3]));
      end
    end
    keep_snapshot();
    wait_main(200);
    snapshot();
    cycles = snap_time - first_time;
    void'(check_bit_counts(8'h3b));
    for (int lane = 0; lane < 6; lane++) begin
      logic [71:0] mask;
      longint      per_word;
      mask = (lane == 2) ? 72'h0f_ffff_0000_ffff_ffff : '1;
      per_word = eye_errors(phy_profile[lane], lane, int'(last_setting[lane][12:7]), int'(last_setting[lane][6:0]), mask);
      if (counter_delta(lane, 1) != popcount72(mask) * cycles || counter_delta(lane, 2) != per_word * cycles
          || counter_delta(lane, 0) != 0) begin
        fail($sformatf("lane %0d: over %0d cycles link bits +%0d, eye errors +%0d (expected %0d a word), link errors +%0d",
                       lane, cycles, counter_delta(lane, 1), counter_delta(lane, 2), per_word, counter_delta(lane, 0)));
      end
    end
  endtask

  // ------------------------------------------------------------------
  task automatic test_dead_lane();
    logic [7:0]  live;
    logic [63:0] words[$];
    live = 8'h3f;
    power_up();
    gap_percent = 10;
    ready_percent = 90;
    load_table(0, 255);
    set_targets(294, 477);
    phy_dead[6] = 1;
    phy_dead[7] = 2;
    for (int lane = 0; lane < 6; lane++) begin
      set_lane(lane, 1, (lane + 3) % 5, lane % 2);
    end
    set_lane(6, 1, 4, 0);
    set_lane(7, 1, 2, 1);
    wait_locked(live);
    check_locks(live, 1);
    check_locks(~live, 0);
    void'(command(CMD_CLEAR_COUNTERS));
    wait_main(300);
    snapshot();
    for (int lane = 6; lane < LANES; lane++) begin
      if (snap_counters[lane][0] != 0 || snap_counters[lane][1] != 0 || snap_counters[lane][2] != 0
          || snap_counters[lane][3] != 0) begin
        fail($sformatf("dead lane %0d counted %h %h %h %h", lane, snap_counters[lane][0], snap_counters[lane][1],
                       snap_counters[lane][2], snap_counters[lane][3]));
      end
      read_words(2, lane, 0, 1, words);
      if (words[0][0] !== 1'b0) begin
        fail($sformatf("dead lane %0d reads locked", lane));
      end
    end

    // four repeats in one pass; the dead lanes never finish
    set_grid(6, 2, 2, 8);
    set_timing(4, 0, 4, 1);
    start_sweep_tracked();
    wait_sweep(live, 1);
    track_points = 0;
    read_all(0, 8'hff);
    void'(command(CMD_START_FIT));
    wait_fit();
    read_all(1, 8'hff);
  endtask
