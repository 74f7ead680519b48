// Kazbek-ED top-level testbench
`timescale 1ns/1ps

package kazbek_tb_pkg;

  import kazbek_model_pkg::*;

  class tx_packet;
    logic [63:0]  beats[$];
    kazbek_answer answer;
    kazbek_answer custom;
    bit           use_custom;
    bit           started;
    bit           sent;
    bit           abandoned;
    bit           optional;
    longint       taken_main;
    longint       taken_fabric;
  endclass

  typedef struct {
    longint      cycle;
    logic [63:0] data;
  } dwell_end_t;

endpackage

module kazbek_ed_tb;

  import kazbek_pkg::*;
  import kazbek_model_pkg::*;
  import kazbek_tb_pkg::*;

  localparam int LANES = 8;
  localparam int MACRO_INSTANCES = 26;

  // Packet latencies from the fabric edge that takes the last beat. A sweep starts after clk_main
  // cycles alone. A global read's header leaves in the fifth clk_fabric cycle after clk_main cycle
  // 10 + count (the eleventh for the one-word reads timed here), and each of the two synchronizers
  // may add a cycle of its own clock.
  localparam int SWEEP_START_CYCLES = 22;
  localparam int READ_MAIN_CYCLES = 11;
  localparam int READ_FABRIC_CYCLES = 5;

  // ports
  logic                clk_main;
  logic                clk_fabric;
  logic                rst_main_n;
  logic                rst_fabric_n;
  logic [2*LANES+2:0]  scan_out;
  logic [72*LANES-1:0] phy_main_data;
  logic [72*LANES-1:0] phy_eye_data;
  logic [LANES-1:0]    phy_lane_ready;
  logic [6*LANES-1:0]  phy_eye_phase;
  logic [7*LANES-1:0]  phy_eye_threshold;
  logic [63:0]         s_axis_tdata;
  logic                s_axis_tvalid;
  logic                s_axis_tlast;
  logic                s_axis_tready;
  logic [63:0]         m_axis_tdata;
  logic                m_axis_tvalid;
  logic                m_axis_tlast;
  logic                m_axis_tready;

  kazbek_ed dut (
    .clk_main          (clk_main),
    .clk_fabric        (clk_fabric),
    .rst_main_n        (rst_main_n),
    .rst_fabric_n      (rst_fabric_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .phy_main_data     (phy_main_data),
    .phy_eye_data      (phy_eye_data),
    .phy_lane_ready    (phy_lane_ready),
    .phy_eye_phase     (phy_eye_phase),
    .phy_eye_threshold (phy_eye_threshold),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

  // run settings
  string   test_name = "workload";
  realtime main_half = 0.3388;
  realtime fabric_half = 0.625;
  int      failures = 0;

  kazbek_model model;

  // bench state
  longint main_cycle = 0;
  longint fabric_cycle = 0;
  longint main_rises = 0;
  longint fabric_rises = 0;
  bit     powered = 0;
  bit     main_window = 0;
  int     main_low_edges = 0;
  int     fabric_low_edges = 0;
  longint release_cycle = 0;
  realtime release_time = 0;
  realtime main_pin_rise = 0;
  int     ready_wait_max = 0;
  bit     ready_wait_on = 0;

  tx_packet     tx_queue[$];
  tx_packet     tx_current;
  int           tx_index = 0;
  bit           take_pending = 0;
  int           gap_percent = 10;
  int           ready_percent = 85;
  kazbek_answer expected[$];
  int           answer_number = 0;

  logic [63:0]  rx_beats[$];
  kazbek_answer rx_answer;
  bit           rx_primary;
  bit           rx_other;
  bit           hold_valid = 0;
  logic [64:0]  hold_beat;
  int           packets_checked = 0;

  bit           no_gap = 0;
  bit           idle_last_low = 0;
  bit           verbose = 0;
  int           hunt_word [LANES];

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at %0.3f ns, main cycle %0d: %s", $realtime, main_cycle, text);
    if (failures == 8) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // A wait that spans both domains is limited by the cycles it may take in each.
  function automatic realtime cycles_time(longint main_cycles, longint fabric_cycles);
    return main_cycles * 2.0 * main_half + fabric_cycles * 2.0 * fabric_half;
  endfunction

  // the specification's shortest reset: 16 clk_main and 8 clk_fabric cycles
  function automatic realtime minimum_reset();
    realtime length;
    length = 16 * 2.0 * main_half;
    if (8 * 2.0 * fabric_half > length) begin
      length = 8 * 2.0 * fabric_half;
    end
    return length + 0.002;
  endfunction

  // clocks
  initial begin
    real period_ns;
    int  seed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      main_half = period_ns / 2.0;
    end
    if ($value$plusargs("fabric_period_ns=%f", period_ns)) begin
      fabric_half = period_ns / 2.0;
    end

    // Edges are placed from the start rather than one half period after the other, so that a half
    // period that the time unit can't hold (0.31035 ns) leaves no drift, only a picosecond of jitter.
    clk_main = 1'b0;
    for (longint edge_number = 1; ; edge_number++) begin
      #(edge_number * main_half - $realtime);
      clk_main = ~clk_main;
    end
  end

  initial begin
    realtime start;
    clk_fabric = 1'b0;
    start = 0.05 + 0.001 * ($urandom % 500);
    #(start);
    for (longint edge_number = 1; ; edge_number++) begin
      #(start + edge_number * fabric_half - $realtime);
      clk_fabric = ~clk_fabric;
    end
  end

  // watchdog, once the periods are read
  initial begin
    #0;
    #(cycles_time(300_000, 160_000));
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

  // ------------------------------------------------------------------
  // PHY model
  // ------------------------------------------------------------------
  int          phy_code [LANES];
  bit          phy_invert [LANES];
  logic [30:0] phy_state [LANES];
  int          phy_dead [LANES];
  int          phy_lag [LANES];
  int          phy_profile [LANES];
  int          phy_ready_low [LANES];
  int          phy_ready_errors [LANES];
  logic [71:0] phy_main_flips [LANES];
  int          phy_jump [LANES];
  logic [12:0] setting_history [LANES][8];
  logic [12:0] last_setting [LANES];

  // main-slicer errors spread over compared words
  bit          inject_on = 0;
  int          inject_period = 29;
  longint      injected [LANES];

  // point changes as seen at the outputs
  bit          track_points = 0;
  longint      change_cycles [LANES][$];
  logic [12:0] change_settings [LANES][$];

  // The next change of a lane's outputs, in clk_main rises. A negedge of clk_main may or may not be
  // seen at time 0, so main_cycle can be one ahead of them.
  bit          move_armed [LANES];
  longint      move_rise [LANES];

  // disturbances scheduled from point changes
  bit          disturb_on = 0;
  int          disturb_spacing = 8;
  int          disturb_span = 5;
  int          disturb_changes [LANES];
  int          disturb_count [LANES];
  longint      disturb_cycle [LANES];
  int          disturb_kind [LANES];
  int          disturbances = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      phy_code[lane] = 4;
      phy_invert[lane] = 0;
      phy_state[lane] = 31'h5a5a_1234 + 31'(lane * 977);
      phy_dead[lane] = 0;
      phy_lag[lane] = 0;
      phy_profile[lane] = EYE_NORMAL;
      phy_ready_low[lane] = 0;
      phy_ready_errors[lane] = 0;
      phy_main_flips[lane] = '0;
      phy_jump[lane] = 0;
      last_setting[lane] = '0;
      move_armed[lane] = 0;
      move_rise[lane] = 0;
      injected[lane] = 0;
      hunt_word[lane] = 0;
      disturb_changes[lane] = 0;
      disturb_count[lane] = 0;
      disturb_cycle[lane] = -1;
      disturb_kind[lane] = 0;
      for (int slot = 0; slot < 8; slot++) begin
        setting_history[lane][slot] = '0;
      end
    end
    phy_main_data = '0;
    phy_eye_data = '0;
    phy_lane_ready = '0;
  end

  function automatic logic [71:0] random_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [71:0] random_flips(int count);
    logic [71:0] flips;
    int          position;
    flips = '0;
    while (popcount72(flips) < count) begin
      position = int'($urandom % 72);
      flips[position] = 1'b1;
    end
    return flips;
  endfunction

  // a slip whose first word is bad under a full mask
  function automatic int slip_bits(int lane);
    logic [30:0] kept;
    logic [30:0] slipped;
    logic [71:0] aligned;
    for (int bits = 5 + $urandom % 40; ; bits++) begin
      kept = phy_state[lane];
      slipped = phy_state[lane];
      aligned = prbs_word(phy_code[lane], kept);
      prbs_skip(phy_code[lane], slipped, bits);
      if (popcount72(aligned ^ prbs_word(phy_code[lane], slipped)) >= 16) begin
        return bits;
      end
    end
  endfunction

  function automatic void note_point_change(int lane, logic [12:0] setting);
    int span_offset;
    change_cycles[lane].push_back(main_cycle);
    change_settings[lane].push_back(setting);
    if (disturb_on) begin
      disturb_changes[lane]++;
      if (disturb_changes[lane] % disturb_spacing == 0 && disturb_cycle[lane] < main_cycle) begin
        span_offset = (disturb_count[lane] / 2) % disturb_span;
        disturb_cycle[lane] = main_cycle + span_offset;
        disturb_kind[lane] = disturb_count[lane] % 2;
        disturb_count[lane]++;
      end
    end
  endfunction

  function automatic void drive_lane(int lane);
    logic [5:0]  phase;
    logic [6:0]  threshold;
    logic [12:0] setting;
    logic [12:0] seen;
    logic [71:0] reference;
    logic [71:0] main_word;
    logic [71:0] eye_word;
    bit          ready;
    int          count;
    int          position;

    // outputs as seen in this cycle
    phase = phy_eye_phase[6*lane +: 6];
    threshold = phy_eye_threshold[7*lane +: 7];
    setting = {phase, threshold};
    setting_history[lane][main_cycle % 8] = setting;
    if (move_armed[lane] && setting !== last_setting[lane]) begin
      move_armed[lane] = 0;
      move_rise[lane] = main_rises;
    end
    if (track_points && setting !== last_setting[lane]) begin
      note_point_change(lane, setting);
    end
    last_setting[lane] = setting;

    // disturbances, ready and slips
    if (disturb_on && main_cycle == disturb_cycle[lane]) begin
      disturbances++;
      if (disturb_kind[lane] == 0) begin
        phy_ready_low[lane] = 1 + $urandom % 2;
      end else begin
        phy_jump[lane] = slip_bits(lane);
      end
    end

    ready = (phy_ready_low[lane] == 0);
    if (phy_ready_low[lane] > 0) begin
      phy_ready_low[lane]--;
    end
    if (phy_jump[lane] > 0) begin
      prbs_skip(phy_code[lane], phy_state[lane], phy_jump[lane]);
      phy_jump[lane] = 0;
    end

    // words
    reference = prbs_word(phy_code[lane], phy_state[lane]) ^ {72{phy_invert[lane]}};
    main_word = reference ^ phy_main_flips[lane];
    phy_main_flips[lane] = '0;
    if (hunt_word[lane] > 0) begin
      hunt_word[lane]--;
      if (hunt_word[lane] == 0) begin
        position = 71 - int'($urandom % prbs_length(phy_code[lane]));
        main_word[position] = ~main_word[position];
      end
    end
    if (inject_on && ready && (main_cycle + lane) % inject_period == 0) begin
      count = 1 + int'((main_cycle / inject_period) % 8);
      main_word ^= random_flips(count);
      injected[lane] += count;
    end

    // The eye slicer takes the setting that was on the outputs phy_lag + 1
    // cycles earlier; a lag up to settle keeps every dwell word clean.
    seen = setting_history[lane][(main_cycle - 1 - phy_lag[lane]) % 8];
    count = eye_count(phy_profile[lane], lane, int'(seen[12:7]), int'(seen[6:0]));
    eye_word = reference ^ eye_flips(count, int'(seen[12:7]), int'(seen[6:0]));

    if (phy_dead[lane] != 0) begin
      main_word = (phy_dead[lane] == 2) ? '1 : '0;
      eye_word = main_word;
    end
    // A word with ready low is random, or the reference with a few errors
    // when the test asks for one that would not be a bad word.
    if (!ready && phy_ready_errors[lane] > 0) begin
      main_word = reference ^ random_flips(phy_ready_errors[lane]);
      phy_ready_errors[lane] = 0;
    end else if (!ready) begin
      main_word = random_word();
      eye_word = random_word();
    end
    phy_main_data[72*lane +: 72] = main_word;
    phy_eye_data[72*lane +: 72] = eye_word;
    phy_lane_ready[lane] = ready;
  endfunction

  always @(negedge clk_main) begin
    main_cycle++;
    fakeram_trace_pkg::main_cycle = main_cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      drive_lane(lane);
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  initial begin
    rst_main_n = 1'b1;
    rst_fabric_n = 1'b1;
  end

  always @(posedge clk_fabric) begin
    if (!rst_main_n) begin
      main_low_edges++;
    end
    if (!rst_fabric_n) begin
      fabric_low_edges++;
    end
  end

  // packets in the block are lost or cut once the main reset is seen
  function automatic void main_reset_falls();
    main_window = 1;
    main_low_edges = 0;
    foreach (expected[k]) begin
      if (expected[k].started) begin
        expected[k].optional = 1;
      end
    end
    if (tx_current != null) begin
      if (tx_current.started) begin
        tx_current.optional = 1;
      end
    end
  endfunction

  function automatic void fabric_reset_falls();
    fabric_low_edges = 0;
    while (expected.size() > 0) begin
      if (!expected[0].started) begin
        break;
      end
      void'(expected.pop_front());
    end
    rx_beats.delete();
    hold_valid = 0;
  endfunction

  // Pins fall a fraction of a cycle after a main-clock falling edge, so the
  // two domains see them at varying phases.
  task automatic reset_fall(bit main, bit fabric);
    #(0.01 * ($urandom % 60));
    if (verbose) begin
      $display("%0t: reset falls, main %0d fabric %0d", $realtime, main, fabric);
    end
    if (main) begin
      rst_main_n = 1'b0;
      main_reset_falls();
    end
    if (fabric) begin
      rst_fabric_n = 1'b0;
      fabric_reset_falls();
    end
  endtask

  task automatic reset_rise(bit main, bit fabric, realtime low_time);
    #(low_time);
    if (verbose) begin
      $display("%0t: reset rises", $realtime);
    end
    if (main) begin
      model.main_reset();
      rst_main_n = 1'b1;
      main_pin_rise = $realtime;
    end
    if (fabric) begin
      rst_fabric_n = 1'b1;
    end
    // a fabric reset that ends inside a main reset leaves the main window open
    main_window = !rst_main_n;
    release_cycle = main_cycle;
    release_time = $realtime;
    ready_wait_on = 1;
    no_gap = 1;
  endtask

  // ------------------------------------------------------------------
  // Packet source
  // ------------------------------------------------------------------

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b0;
  end

  // times of the latest rising edges, by edge number
  realtime main_rise_time [256];
  realtime fabric_rise_time [256];

  // Rising edges of both clocks. A packet keeps the counts at the edge that takes its last beat, where
  // a clk_main edge at the same instant counts as a later one.
  always @(posedge clk_main) begin
    main_rises <= main_rises + 1;
    main_rise_time[(main_rises + 1) % 256] = $realtime;
  end

  always @(posedge clk_fabric) begin
    fabric_rises <= fabric_rises + 1;
    fabric_rise_time[(fabric_rises + 1) % 256] = $realtime;
    if (tx_current != null && s_axis_tvalid && s_axis_tready === 1'b1 && tx_index == tx_current.beats.size() - 1) begin
      tx_current.taken_main = main_rises;
      tx_current.taken_fabric = fabric_rises + 1;
    end
  end

  function automatic void first_beat_taken(tx_packet packet);
    if (verbose) begin
      $display("%0t: request %h, %0d beats", $realtime, packet.beats[0], packet.beats.size());
    end
    packet.started = 1;
    if (packet.use_custom) begin
      packet.answer = packet.custom;
    end else begin
      packet.answer = model.take(packet.beats);
    end
    if (packet.answer != null) begin
      packet.answer.number = answer_number++;
      packet.answer.started = 1;
      packet.answer.optional = main_window || !rst_fabric_n;
      expected.push_back(packet.answer);
    end
    packet.optional = main_window || !rst_fabric_n;
  endfunction

  always @(negedge clk_fabric) begin
    fabric_cycle++;
    if (take_pending) begin
      if (verbose) begin
        $display("%0t: beat %0d of %0d taken", $realtime, tx_index, tx_current.beats.size());
      end
      if (tx_index == 0) begin
        first_beat_taken(tx_current);
      end
      tx_index++;
      if (tx_index == tx_current.beats.size()) begin
        tx_current.sent = 1;
        tx_current = null;
      end
      take_pending = 0;
      s_axis_tvalid = 1'b0;
    end
    if (!rst_fabric_n || !powered) begin
      // the source is reset too: a started packet is given up
      if (tx_current != null) begin
        if (tx_index > 0) begin
          tx_current.abandoned = 1;
          tx_current = null;
        end
      end
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid) begin
      if (tx_current == null) begin
        if (tx_queue.size() > 0 && rst_main_n) begin
          tx_current = tx_queue.pop_front();
          tx_index = 0;
        end
      end
      if (tx_current != null) begin
        if (no_gap || !chance(gap_percent)) begin
          no_gap = 0;
          s_axis_tvalid = 1'b1;
          s_axis_tdata = tx_current.beats[tx_index];
          s_axis_tlast = (tx_index == tx_current.beats.size() - 1);
        end
      end
    end
    // AXI4-Stream leaves data and last free while valid is low
    if (!s_axis_tvalid) begin
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = idle_last_low ? 1'b0 : 1'($urandom);
    end
    take_pending = s_axis_tvalid && (s_axis_tready === 1'b1);

    // no beat moves while a reset is processed
    if (s_axis_tready === 1'b1 && !rst_main_n && main_low_edges >= 4) begin
      fail($sformatf("s_axis_tready high %0d fabric edges after rst_main_n fell", main_low_edges));
    end
    if (s_axis_tready === 1'b1 && !rst_fabric_n && fabric_low_edges >= 4) begin
      fail($sformatf("s_axis_tready high %0d fabric edges after rst_fabric_n fell", fabric_low_edges));
    end
    if (m_axis_tvalid === 1'b1 && !rst_fabric_n && fabric_low_edges >= 4) begin
      fail("m_axis_tvalid high during the fabric reset");
    end
    if (ready_wait_on && rst_main_n && rst_fabric_n) begin
      if (s_axis_tready === 1'b1) begin
        ready_wait_on = 0;
        if (main_cycle - release_cycle > ready_wait_max) begin
          ready_wait_max = int'(main_cycle - release_cycle);
        end
      end else if ($realtime - release_time > cycles_time(32, 8)) begin
        fail("s_axis_tready did not rise within 32 clk_main and 8 clk_fabric cycles of the reset's end");
        ready_wait_on = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Packet sink and scoreboard
  // ------------------------------------------------------------------

  function automatic string answer_text(kazbek_answer answer, int index);
    if (index < answer.beats.size()) begin
      return $sformatf("%h (care %h)", answer.beats[index], answer.care[index]);
    end
    return "no beat";
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last);
    int index;
    if (verbose) begin
      $display("%0t: answer beat %h%s", $realtime, data, last ? " last" : "");
    end
    if (rx_beats.size() == 0) begin
      // answers lost in a reset are passed over
      while (expected.size() > 0) begin
        if (!expected[0].optional || expected[0].beat_matches(0, data) || expected[0].other_matches(0, data)) begin
          break;
        end
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        fail($sformatf("m_axis packet with no request: first beat %h", data));
        return;
      end
      rx_answer = expected[0];
      rx_primary = 1;
      rx_other = rx_answer.other.size() > 0;
    end
    index = rx_beats.size();
    if (data === ABORT_BEAT && last === 1'b1 && index > 0 && rx_answer.optional) begin
      void'(expected.pop_front());
      rx_beats.delete();
      packets_checked++;
      return;
    end
    rx_primary = rx_primary && rx_answer.beat_matches(index, data);
    rx_other = rx_other && rx_answer.other_matches(index, data);
    if (!rx_primary && !rx_other) begin
      fail($sformatf("answer %0d beat %0d: expected %s, got %h", rx_answer.number, index,
                     answer_text(rx_answer, index), data));
      rx_primary = 1;
    end
    rx_beats.push_back(data);
    if (last !== (index == rx_answer.beats.size() - 1)) begin
      fail($sformatf("answer %0d: tlast %b on beat %0d of %0d", rx_answer.number, last, index,
                     rx_answer.beats.size()));
    end
    if (last === 1'b1 || index == rx_answer.beats.size() - 1) begin
      rx_answer.got = rx_beats;
      rx_answer.done = 1;
      void'(expected.pop_front());
      rx_beats.delete();
      packets_checked++;
    end
  endfunction

  // fabric edge that raised m_axis_tvalid for the first beat of an answer
  longint answer_rise = 0;
  bit     valid_before = 0;

  always @(negedge clk_fabric) begin
    if (!rst_fabric_n) begin
      m_axis_tready = 1'b0;
      hold_valid = 0;
    end else begin
      if (m_axis_tvalid === 1'b1 && !valid_before && rx_beats.size() == 0) begin
        answer_rise = fabric_rises;
      end
      if (hold_valid && powered) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== hold_beat) begin
          fail("m_axis beat changed or withdrawn before it moved");
        end
      end
      m_axis_tready = chance(ready_percent);
      hold_valid = 0;
      if (powered && m_axis_tvalid === 1'b1) begin
        if (m_axis_tready) begin
          take_beat(m_axis_tdata, m_axis_tlast);
        end else begin
          hold_valid = 1;
          hold_beat = {m_axis_tlast, m_axis_tdata};
        end
      end
    end
    valid_before = (m_axis_tvalid === 1'b1);
  end

  // ------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------
  task automatic wait_main(int cycles);
    repeat (cycles) @(negedge clk_main);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  function automatic tx_packet send(logic [63:0] beats[$]);
    tx_packet packet;
    packet = new();
    packet.beats = beats;
    tx_queue.push_back(packet);
    return packet;
  endfunction

  function automatic tx_packet send_custom(logic [63:0] beats[$], kazbek_answer answer);
    tx_packet packet;
    packet = send(beats);
    packet.custom = answer;
    packet.use_custom = 1;
    return packet;
  endfunction

  function automatic bit packet_finished(tx_packet packet);
    if (packet.abandoned) begin
      return 1;
    end
    if (!packet.sent) begin
      return 0;
    end
    if (packet.answer == null) begin
      return 1;
    end
    return packet.answer.done || packet.answer.optional;
  endfunction

  // answers that must still come; lost ones stay optional until passed over
  function automatic bit busy();
    if (tx_current != null || tx_queue.size() > 0) begin
      return 1;
    end
    foreach (expected[k]) begin
      if (!expected[k].optional) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_packet(tx_packet packet);
    realtime limit;
    limit = $realtime + cycles_time(20_000, 20_000);
    while (!packet_finished(packet)) begin
      if ($realtime > limit) begin
        fail("no answer to a request");
        return;
      end
      @(negedge clk_fabric);
    end
  endtask

  task automatic wait_idle();
    realtime limit;
    limit = $realtime + cycles_time(40_000, 32_000);
    while (busy()) begin
      if ($realtime > limit) begin
        fail($sformatf("packets still open: %0d to send, %0d answers due", tx_queue.size(), expected.size()));
        return;
      end
      @(negedge clk_fabric);
    end
  endtask

  function automatic tx_packet write_config(int target, int lane, int address, logic [63:0] data);
    logic [63:0] beats[$];
    beats.push_back(header(OP_WRITE_CONFIG, lane, target, address, 0));
    beats.push_back(data);
    return send(beats);
  endfunction

  function automatic tx_packet command(int code);
    logic [63:0] beats[$];
    beats.push_back(header(OP_COMMAND, 0, 0, code, 0));
    return send(beats);
  endfunction

  function automatic tx_packet read_request(int target, int lane, int address, int count);
    logic [63:0] beats[$];
    beats.push_back(header(OP_READ, lane, target, address, count));
    return send(beats);
  endfunction

  task automatic read_words(int target, int lane, int address, int count, output logic [63:0] words[$]);
    tx_packet packet;
    packet = read_request(target, lane, address, count);
    wait_packet(packet);
    words.delete();
    if (packet.answer != null) begin
      for (int k = 1; k < packet.answer.got.size(); k++) begin
        words.push_back(packet.answer.got[k]);
      end
    end
    while (words.size() < count) begin
      words.push_back('0);
    end
  endtask

  task automatic read_one(int target, int lane, int address, output logic [63:0] word);
    logic [63:0] words[$];
    read_words(target, lane, address, 1, words);
    word = words[0];
  endtask

  function automatic void load_table(int first, int last);
    logic [63:0] beats[$];
    beats.push_back(header(OP_LOAD_TABLE, 0, 0, first, 0));
    for (int entry = first; entry <= last; entry += 2) begin
      beats.push_back({table_entry(entry + 1), table_entry(entry)});
    end
    void'(send(beats));
  endfunction

  // LANE_CONTROL as written, the PHY following a valid pattern code
  function automatic void write_control(int lane, logic [63:0] data);
    int code;
    code = int'(data[3:1]);
    if (code <= 4) begin
      // a shorter pattern must not start from an all-zero state
      if ((phy_state[lane] & ((31'd1 << prbs_length(code)) - 31'd1)) == 0) begin
        phy_state[lane][0] = 1'b1;
      end
      phy_code[lane] = code;
      phy_invert[lane] = data[4];
    end
    void'(write_config(3, lane, 0, data));
  endfunction

  function automatic void set_lane(int lane, bit enable, int code, bit invert);
    write_control(lane, {59'h0, invert, 3'(code), enable});
  endfunction

  task automatic check_reset_values();
    logic [63:0] words[$];
    read_words(4, 0, 0, 5, words);
    for (int lane = 0; lane < LANES; lane++) begin
      read_words(3, lane, 0, 4, words);
    end
  endtask

  // memories to a known fill through the macro models
  task automatic fill_memories(int mode);
    int earlier;
    earlier = fakeram_trace_pkg::fills_done;
    fakeram_trace_pkg::fill_mode = mode;
    fakeram_trace_pkg::fill_seed = $urandom;
    fakeram_trace_pkg::fill_epoch++;
    wait_main(4);
    if (fakeram_trace_pkg::fills_done - earlier == MACRO_INSTANCES && mode == 1) begin
      foreach (model.bin_words[lane, point]) begin
        model.bin_words[lane][point] = '1;
        model.bin_known[lane][point] = 1;
      end
      foreach (model.contours[lane, word]) begin
        model.contours[lane][word] = '1;
        model.contour_known[lane][word] = 1;
      end
      foreach (model.q_table[k]) begin
        model.q_table[k] = '1;
        model.q_known[k] = 1;
      end
    end else begin
      model.forget_memories();
    end
  endtask

  task automatic global_state(output logic [63:0] state);
    read_one(4, 0, 0, state);
  endtask

  // GLOBAL_STATE and LANE_STATE with the lock state of some lanes taken as known
  task automatic check_locks(logic [7:0] lanes, bit value);
    logic [63:0] state;
    wait_idle();
    model.assume_locked(lanes, value);
    global_state(state);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        void'(read_request(2, lane, 0, 1));
      end
    end
    wait_idle();
    model.forget_locks(lanes);
  endtask

  task automatic wait_locked(logic [7:0] lanes);
    logic [63:0] state;
    realtime limit;
    limit = $realtime + cycles_time(2_000, 1_000);
    do begin
      global_state(state);
      if ($realtime > limit) begin
        fail($sformatf("lanes %b not locked, state %h", lanes, state));
        return;
      end
    end while ((state[7:0] & lanes) != lanes);
  endtask

  task automatic wait_sweep(logic [7:0] lanes, bit stop_after);
    logic [63:0] state;
    realtime limit;
    limit = $realtime + cycles_time(72_000, 4_000);
    do begin
      wait_fabric(60);
      global_state(state);
      if ($realtime > limit) begin
        fail($sformatf("sweep set not done, state %h", state));
        return;
      end
    end while (stop_after ? ((state[15:8] & lanes) != lanes) : state[16]);
    if (stop_after) begin
      foreach (model.swept_lane[lane]) begin
        model.swept_lane[lane] = model.swept_lane[lane] && lanes[lane];
      end
      void'(command(CMD_STOP_SWEEP));
      do begin
        global_state(state);
        if ($realtime > limit) begin
          fail($sformatf("sweep set not stopped, state %h", state));
          return;
        end
      end while (state[16]);
    end else if (state[15:8] != 8'hff) begin
      fail($sformatf("sweep done bits %b after the set", state[15:8]));
    end
    model.finish_sweep();
  endtask

  task automatic wait_fit();
    logic [63:0] state;
    realtime limit;
    limit = $realtime + cycles_time(72_000, 4_000);
    do begin
      wait_fabric(40);
      global_state(state);
      if ($realtime > limit) begin
        fail($sformatf("fit not done, state %h", state));
        return;
      end
    end while (state[17] || !state[18]);
    model.finish_fit();
  endtask

  // reads are checked by the scoreboard as they arrive
  task automatic read_all(int target, logic [7:0] lanes);
    int words;
    words = model.target_words(target);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        for (int address = 0; address < words; address += 128) begin
          void'(read_request(target, lane, address, 128));
        end
      end
    end
    wait_idle();
  endtask

  function automatic void set_timing(int dwell, int settle, int repeats, int passes);
    void'(write_config(4, 0, 3, {24'h0, 8'(passes), 4'h0, 4'(repeats), 8'(settle), 16'(dwell)}));
  endfunction

  function automatic void set_grid(int phase_origin, int phase_step, int threshold_origin, int threshold_step);
    void'(write_config(4, 0, 2, {33'h0, 7'(threshold_step), 1'b0, 7'(threshold_origin), 2'h0,
                                 6'(phase_step), 2'h0, 6'(phase_origin)}));
  endfunction

  // snapshots: timestamp and the four counters of every lane
  longint snap_time;
  logic [63:0] snap_counters [LANES][4];

  task automatic snapshot();
    logic [63:0] words[$];
    logic [63:0] stamp;
    void'(command(CMD_SNAPSHOT));
    read_one(4, 0, 1, stamp);
    snap_time = longint'(stamp);
    for (int lane = 0; lane < LANES; lane++) begin
      read_words(2, lane, 1, 4, words);
      for (int k = 0; k < 4; k++) begin
        snap_counters[lane][k] = words[k];
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sweep timing at the outputs and bank writes
  // ------------------------------------------------------------------
  function automatic void check_points(int lane, int passes, bit exact_times);
    int     dwell;
    int     span;
    int     expected_changes;
    logic [12:0] setting;
    dwell = timing_dwell(model.swept_timing);
    span = timing_settle(model.swept_timing) + timing_repeats(model.swept_timing) * dwell;
    expected_changes = passes * GRID_POINTS;
    if (change_cycles[lane].size() != expected_changes) begin
      fail($sformatf("lane %0d: %0d point changes, expected %0d", lane, change_cycles[lane].size(), expected_changes));
      return;
    end
    for (int k = 0; k < expected_changes; k++) begin
      int point;
      point = k % GRID_POINTS;
      setting = {6'(grid_phase(model.swept_grid, point)), 7'(grid_threshold(model.swept_grid, point))};
      if (change_settings[lane][k] !== setting) begin
        fail($sformatf("lane %0d: change %0d to %h, expected point %0d at %h", lane, k, change_settings[lane][k],
                       point, setting));
        return;
      end
      if (exact_times && k > 0 && change_cycles[lane][k] - change_cycles[lane][k-1] != span) begin
        fail($sformatf("lane %0d: point %0d held %0d cycles, expected %0d", lane, k - 1,
                       change_cycles[lane][k] - change_cycles[lane][k-1], span));
        return;
      end
    end
  endfunction

  function automatic void clear_points();
    for (int lane = 0; lane < LANES; lane++) begin
      change_cycles[lane].delete();
      change_settings[lane].delete();
    end
  endfunction

  // The bank writes of a lane, in time order, follow its dwells one for one.
  function automatic int bin_update_cycles(logic [7:0] lanes);
    dwell_end_t  ends [LANES][$];
    string       names[$];
    int          owner [string];
    int          score;
    int          best;
    int          best_score;
    int          latency;
    int          dwell;
    int          settle;
    int          repeats;
    int          passes;
    fakeram_trace_pkg::bank_write_t writes[$];
    latency = -1;
    dwell = timing_dwell(model.swept_timing);
    settle = timing_settle(model.swept_timing);
    repeats = timing_repeats(model.swept_timing);
    passes = timing_passes(model.swept_timing);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < change_cycles[lane].size(); k++) begin
        for (int r = 0; r < repeats; r++) begin
          dwell_end_t last;
          last.cycle = change_cycles[lane][k] + settle + (r + 1) * dwell;
          last.data = model.bin_after(lane, k % GRID_POINTS, (k / GRID_POINTS) * repeats + r + 1);
          ends[lane].push_back(last);
        end
      end
    end

    // instance to lane, by matching data near the dwell ends
    foreach (fakeram_trace_pkg::bank_writes[w]) begin
      string name;
      name = fakeram_trace_pkg::bank_writes[w].instance_name;
      if (!owner.exists(name)) begin
        owner[name] = -1;
        names.push_back(name);
      end
    end
    foreach (names[n]) begin
      best = -1;
      best_score = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int seen;
        int start;
        seen = 0;
        start = 0;
        score = 0;
        foreach (fakeram_trace_pkg::bank_writes[w]) begin
          if (fakeram_trace_pkg::bank_writes[w].instance_name == names[n] && seen < 64) begin
            seen++;
            while (start < ends[lane].size() && ends[lane][start].cycle < fakeram_trace_pkg::bank_writes[w].cycle - 40) begin
              start++;
            end
            for (int e = start; e < ends[lane].size() && ends[lane][e].cycle <= fakeram_trace_pkg::bank_writes[w].cycle; e++) begin
              if (ends[lane][e].data == fakeram_trace_pkg::bank_writes[w].data) begin
                score++;
                break;
              end
            end
          end
        end
        if (score > best_score) begin
          best_score = score;
          best = lane;
        end
      end
      owner[names[n]] = best;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int k;
      k = 0;
      if (!lanes[lane]) begin
        continue;
      end
      writes.delete();
      foreach (fakeram_trace_pkg::bank_writes[w]) begin
        if (owner[fakeram_trace_pkg::bank_writes[w].instance_name] == lane) begin
          writes.push_back(fakeram_trace_pkg::bank_writes[w]);
        end
      end
      if (writes.size() != ends[lane].size()) begin
        fail($sformatf("lane %0d: %0d bank writes for %0d dwells", lane, writes.size(), ends[lane].size()));
        continue;
      end
      foreach (writes[w]) begin
        int cycles;
        cycles = int'(writes[w].cycle - ends[lane][w].cycle);
        if (writes[w].data !== ends[lane][w].data) begin
          fail($sformatf("lane %0d: bank write %0d holds %h, expected %h", lane, w, writes[w].data, ends[lane][w].data));
          break;
        end
        if (cycles < 0 || cycles > 10) begin
          fail($sformatf("lane %0d: dwell %0d written %0d cycles after its last word", lane, w, cycles));
          break;
        end
        if (cycles > latency) begin
          latency = cycles;
        end
      end
    end
    return latency;
  endfunction

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------
  task automatic power_up();
    wait_main(2 + $urandom % 6);
    reset_fall(1, 1);
    reset_rise(1, 1, minimum_reset() + 2.0 * main_half * ($urandom % 8));
    powered = 1;
    check_reset_values();
    fill_memories(1);
  endtask

  // patterns spread over the lanes, O.150 inversion on the longer ones
  task automatic enable_lanes(logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(lane, lanes[lane], lane % 5, (lane % 5) >= 2);
    end
    wait_locked(lanes);
  endtask

  // The command goes into an idle block, and every locked lane whose outputs move is timed to its
  // first point. The lanes next to the middle come first, each lane further out a cycle later. Every
  // enabled lane with a live PHY has been locked by now, and a dead one waits for lock.
  task automatic start_sweep_tracked();
    tx_packet    packet;
    logic [12:0] start_setting [LANES];
    logic [12:0] first_setting;
    int          least;
    int          cycles;
    wait_idle();
    wait_main(64);
    clear_points();
    start_setting = last_setting;
    move_armed = '{default: 1};
    track_points = 1;
    packet = command(CMD_START_SWEEP);
    wait_packet(packet);
    wait_main(SWEEP_START_CYCLES + LANES);

    // refused with an error: nothing moves
    if (packet.answer != null) begin
      return;
    end

    first_setting = {6'(grid_phase(model.swept_grid, 0)), 7'(grid_threshold(model.swept_grid, 0))};
    for (int lane = 0; lane < LANES; lane++) begin
      if (!model.lane_control[lane][0] || phy_dead[lane] != 0 || start_setting[lane] === first_setting) begin
        continue;
      end
      least = SWEEP_START_CYCLES + ((lane < LANES / 2) ? LANES / 2 - 1 - lane : lane - LANES / 2);
      if (move_armed[lane] || change_settings[lane].size() == 0) begin
        fail($sformatf("lane %0d: outputs still at %h %0d cycles after START_SWEEP", lane, start_setting[lane],
                       main_rises - packet.taken_main));
        continue;
      end
      cycles = int'(move_rise[lane] - packet.taken_main);
      if (change_settings[lane][0] !== first_setting || cycles < least || cycles > least + 1) begin
        fail($sformatf("lane %0d: outputs at %h in cycle %0d after START_SWEEP, expected %h in cycle %0d or %0d", lane,
                       change_settings[lane][0], cycles, first_setting, least, least + 1));
      end
    end
  endtask

  function automatic void set_targets(int first, int second);
    void'(write_config(4, 0, 4, {32'h0, 16'(second), 16'(first)}));
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  `include "kazbek_ed_tests.svh"

  // The design's own assertions look at registers that only a reset makes
  // known, so they stay off until both domains have been through one.
  initial begin
    $assertoff;
    fork
      wait (rst_main_n === 1'b0);
      wait (rst_fabric_n === 1'b0);
    join
    wait (rst_main_n === 1'b1 && rst_fabric_n === 1'b1);
    repeat (48) @(posedge clk_main);
    $asserton;
  end

  initial begin
    model = new();
    wait (clk_main === 1'b1);
    case (test_name)
      "workload":      test_workload();
      "reset_main":    test_reset_alone(1);
      "reset_fabric":  test_reset_alone(0);
      "reset_min":     test_reset_short();
      "memory_start":  test_memory();
      "sync_loss":     test_disturb();
      "bad_requests":  test_packets();
      "bank_share":    test_sweep_timing();
      "fit_bus":       test_fit_read();
      "hunt":          test_hunt();
      "long_count":    test_long_count();
      "dead_lane":     test_dead_lane();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_fabric(20);
    if (busy() || rx_beats.size() > 0) begin
      fail("answers left over at the end");
    end
    $display("test %s: %0d packets checked, %0d main cycles, %0d disturbances, s_axis_tready back %0d cycles after reset",
             test_name, packets_checked, main_cycle, disturbances, ready_wait_max);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
