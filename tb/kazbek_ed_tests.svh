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

  // resets in mid-traffic at offsets across a long answer and a long load
  task automatic test_reset_alone(bit main);
    logic [7:0] lanes;
    lanes = 8'h81;
    power_up();
    shortest_reset = 16 * 2.0 * main_half + 0.002;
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
      offset = trial * 21 + $urandom % 21;
      set_grid(trial + 1, 3, 2 * trial, 5);
      wait_idle();
      void'(read_request(0, 0, 128 * (trial % 4), 128));
      load_table(64, 82);
      void'(read_request(4, 0, 2, 3));
      void'(read_request(0, 7, trial, 1 + trial));
      wait_main(offset);
      reset_fall(main, !main);
      void'(read_request(4, 0, 2, 2));
      void'(read_request(0, 7, 100 + trial, 30 + trial));
      void'(read_request(3, trial % LANES, 0, 4));
      reset_rise(main, !main, shortest_reset + 0.1 * ($urandom % 40));
      wait_idle();
      if (main && (phy_eye_phase !== '0 || phy_eye_threshold !== '0)) begin
        fail("phase and threshold outputs not 0 after the main reset");
      end
    end
    model.forget_memories();
  endtask

  // ------------------------------------------------------------------
  task automatic test_reset_short();
    realtime minimum;
    // random start: clocks run, resets high, no assumption on the state
    wait_main(20 + $urandom % 40);
    minimum = 16 * 2.0 * main_half;
    if (8 * 2.0 * fabric_half > minimum) begin
      minimum = 8 * 2.0 * fabric_half;
    end
    minimum += 0.002;
    reset_fall(1, 1);
    reset_rise(1, 1, minimum);
    powered = 1;
    check_reset_values();
    gap_percent = 0;
    ready_percent = 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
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
    longint      cycles;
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
    cycles = snap_time - first_time;
    for (int lane = 0; lane < LANES; lane++) begin
      longint bits;
      longint per_word;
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
    delays = '{0, 60, 300, 900};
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
      wait_fabric(delays[trial]);
      void'(send_custom(beats, answer));
      void'(read_request(0, 2, 64 * trial, 128));
      void'(read_request(3, 1, 0, 4));
      wait_fit();
      read_all(1, (trial == 3) ? lanes : 8'h07);
    end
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
