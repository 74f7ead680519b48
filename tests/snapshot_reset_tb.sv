// Snapshot registers across a main reset alone
`timescale 1ns/1ps

module snapshot_reset_tb;

  localparam int LANES = 8;

  // packet fields
  localparam logic [7:0] WRITE_CONFIG = 8'h10;
  localparam logic [7:0] COMMAND = 8'h30;
  localparam logic [7:0] READ = 8'h40;
  localparam logic [7:0] READ_DATA = 8'hD0;
  localparam int         SNAPSHOT = 1;
  localparam int         LANE_STATUS = 2;
  localparam int         LANE_CONFIG = 3;
  localparam int         GLOBAL = 4;
  localparam int         GLOBAL_STATE = 0;
  localparam int         TIMESTAMP = 1;
  localparam int         LINK_ERRORS = 1;

  // The main logic leaves reset at most 24 cycles after the pin rises, and the window
  // below the edge that takes the command allows two cycles more for the crossing.
  localparam int RESET_EXIT_CYCLES = 24;
  localparam int WINDOW_SLACK = 2;
  localparam int MAIN_RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 1500;
  localparam int ANSWER_LIMIT = 200;

  logic                clk_main = 1'b0;
  logic                clk_fabric = 1'b0;
  logic                rst_main_n = 1'b0;
  logic                rst_fabric_n = 1'b0;
  logic [2*LANES+2:0]  scan_out;
  logic [72*LANES-1:0] phy_main_data = '0;
  logic [72*LANES-1:0] phy_eye_data = '0;
  logic [LANES-1:0]    phy_lane_ready = LANES'(1);
  logic [6*LANES-1:0]  phy_eye_phase;
  logic [7*LANES-1:0]  phy_eye_threshold;
  logic [63:0]         s_axis_tdata = '0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tlast = 1'b0;
  logic                s_axis_tready;
  logic [63:0]         m_axis_tdata;
  logic                m_axis_tvalid;
  logic                m_axis_tlast;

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
    .m_axis_tready     (1'b1)
  );

  // clocks, +period_ns for clk_main and +fabric_period_ns for clk_fabric
  real main_half = 0.3388;
  real fabric_half = 0.625;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      main_half = period_ns / 2.0;
    end
    if ($value$plusargs("fabric_period_ns=%f", period_ns)) begin
      fabric_half = period_ns / 2.0;
    end
    forever #(main_half) clk_main = ~clk_main;
  end

  initial begin
    #0.137;
    forever #(fabric_half) clk_fabric = ~clk_fabric;
  end

  longint main_cycle = 0;

  always @(posedge clk_main) begin
    main_cycle <= main_cycle + 1;
  end

  // watchdog
  initial begin
    #20_000.0;
    finish_run("watchdog expired");
  end

  // results
  int    failures = 0;
  string first_failure = "";

  function automatic void check(bit condition, string text);
    if (!condition) begin
      failures++;
      if (failures == 1) begin
        first_failure = text;
      end
      $error("%s", text);
      $display("BENCH FAIL %s", text);
    end
  endfunction

  function automatic void finish_run(string failure);
    if (failure != "") begin
      check(0, failure);
    end
    $display("run ended at %0.3f ns, main cycle %0d", $realtime, main_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failed)", first_failure, failures);
    end
    $finish;
  endfunction

  // PRBS7 on lane 0, both slicers, earliest bit in bit 0
  logic [6:0] prbs_history = 7'h5B;

  always @(negedge clk_main) begin
    logic [71:0] word;
    for (int k = 0; k < 72; k++) begin
      word[k] = prbs_history[6] ^ prbs_history[5];
      prbs_history = {prbs_history[5:0], word[k]};
    end
    phy_main_data[71:0] = word;
    phy_eye_data[71:0] = word;
  end

  // outbound beats, sampled between edges and taken at the next rise
  logic [64:0] answer_beats[$];
  longint      answer_cycle;

  always @(negedge clk_fabric) begin
    if (m_axis_tvalid === 1'b1) begin
      if (answer_beats.size() == 0) begin
        answer_cycle = main_cycle;
      end
      answer_beats.push_back({m_axis_tlast, m_axis_tdata});
    end
  end

  // packets
  function automatic logic [63:0] header(logic [7:0] opcode, int lane, int target, int address, int count);
    return {opcode, 4'(lane), 4'(target), 16'h0, 16'(address), 16'(count)};
  endfunction

  // Drives the beats between edges and returns the main cycle of the edge that takes the last one.
  task automatic send(input logic [63:0] beats[$], output longint taken_cycle);
    @(negedge clk_fabric);
    foreach (beats[k]) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[k];
      s_axis_tlast = (k == beats.size() - 1);
      while (s_axis_tready !== 1'b1) begin
        @(negedge clk_fabric);
      end
      @(posedge clk_fabric);
      taken_cycle = main_cycle;
      @(negedge clk_fabric);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // A packet without an answer is checked for a stray error answer after it.
  task automatic send_quiet(input logic [63:0] beats[$], string name, output longint taken_cycle);
    send(beats, taken_cycle);
    repeat (40) @(negedge clk_fabric);
    check(answer_beats.size() == 0, $sformatf("%s answered with %h", name,
                                              answer_beats.size() > 0 ? answer_beats[0][63:0] : 64'h0));
    answer_beats.delete();
  endtask

  task automatic write_config(int lane, int target, int address, logic [63:0] data);
    longint taken_cycle;
    send_quiet('{header(WRITE_CONFIG, lane, target, address, 0), data},
               $sformatf("write of target %0d address %0d", target, address), taken_cycle);
  endtask

  task automatic read(int lane, int target, int address, int count, output logic [63:0] words[$]);
    logic [63:0] request;
    longint      taken_cycle;
    int          waited;
    request = header(READ, lane, target, address, count);
    answer_beats.delete();
    words.delete();
    send('{request}, taken_cycle);
    waited = 0;
    while ((answer_beats.size() == 0 || !answer_beats[$][64]) && waited < ANSWER_LIMIT) begin
      @(negedge clk_fabric);
      waited++;
    end
    if (answer_beats.size() == 0 || !answer_beats[$][64]) begin
      check(0, $sformatf("no answer to read %h", request));
      for (int k = 0; k < count; k++) begin
        words.push_back('0);
      end
      return;
    end
    check(answer_beats[0][63:0] === {READ_DATA, request[55:0]} && answer_beats.size() == count + 1,
          $sformatf("read %h answered with header %h and %0d beats", request, answer_beats[0][63:0],
                    answer_beats.size()));
    for (int k = 0; k < count; k++) begin
      words.push_back(k + 1 < answer_beats.size() ? answer_beats[k + 1][63:0] : 64'h0);
    end
    answer_beats.delete();
  endtask

  task automatic wait_port_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 200) begin
      @(negedge clk_main);
      waited++;
    end
    check(s_axis_tready === 1'b1, "s_axis_tready did not rise after the reset");
  endtask

  // Snapshot and timestamp read back at once. The timestamp counts from the main logic leaving
  // reset, so it lies between the command's edge less the longest reset exit and the answer's cycle.
  // An error answer to the command would show up as the read's header.
  task automatic take_snapshot(string name, longint release_cycle, output logic [63:0] stamp,
                               output logic [63:0] counters[$], output longint taken_cycle);
    logic [63:0] words[$];
    longint      low;
    longint      high;
    send('{header(COMMAND, 0, 0, SNAPSHOT, 0)}, taken_cycle);
    read(0, GLOBAL, TIMESTAMP, 1, words);
    stamp = words[0];
    low = taken_cycle - release_cycle - RESET_EXIT_CYCLES - WINDOW_SLACK;
    high = answer_cycle - release_cycle;
    $display("timestamp %s: %0d, window %0d to %0d", name, stamp, low, high);
    check(stamp != 0, $sformatf("timestamp %s reads 0", name));
    check(!$isunknown(stamp) && longint'(stamp) >= low && longint'(stamp) <= high,
          $sformatf("timestamp %s reads %0d, outside %0d to %0d", name, stamp, low, high));
    read(0, LANE_STATUS, LINK_ERRORS, 4, counters);
  endtask

  // test
  initial begin
    logic [63:0] stamp_before;
    logic [63:0] stamp_after;
    logic [63:0] counters_before[$];
    logic [63:0] counters_after[$];
    logic [63:0] words[$];
    longint      release_cycle;
    longint      first_taken;
    longint      second_taken;
    int          waited;

    // power-up reset of both domains
    $assertoff(0, dut);
    repeat (40) @(negedge clk_main);
    rst_main_n = 1'b1;
    rst_fabric_n = 1'b1;
    release_cycle = main_cycle;
    wait_port_ready();
    repeat (48) @(posedge clk_main);
    $asserton(0, dut);

    // lane 0 on PRBS7, locked
    write_config(0, LANE_CONFIG, 0, 64'h1);
    waited = 0;
    do begin
      read(0, GLOBAL, GLOBAL_STATE, 1, words);
      waited++;
    end while (words[0][0] !== 1'b1 && waited < 20);
    check(words[0][0] === 1'b1, "lane 0 did not lock");

    // first snapshot after a run
    wait (main_cycle >= release_cycle + RUN_CYCLES);
    take_snapshot("before the reset", release_cycle, stamp_before, counters_before, first_taken);
    $display("lane 0 snapshot before the reset: link errors %0d, link bits %0d, eye errors %0d, eye bits %0d",
             counters_before[0], counters_before[1], counters_before[2], counters_before[3]);
    check(counters_before[1] != 0 && counters_before[1] % 72 == 0 && counters_before[1] / 72 < stamp_before,
          $sformatf("lane 0 link bits %0d are not a nonzero multiple of 72 below the timestamp", counters_before[1]));
    check(counters_before[0] == 0 && counters_before[2] == 0 && counters_before[3] == counters_before[1],
          "lane 0 error and eye counts do not match an error-free lock");

    // main reset alone, the fabric reset stays high
    @(negedge clk_main);
    #0.1;
    rst_main_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
    @(negedge clk_fabric);
    check(s_axis_tready === 1'b0, "s_axis_tready still high 4 fabric cycles into the main reset");
    repeat (MAIN_RESET_CYCLES) @(negedge clk_main);
    rst_main_n = 1'b1;
    release_cycle = main_cycle;
    repeat (RESET_EXIT_CYCLES) @(negedge clk_main);
    wait_port_ready();

    // reset values, with no snapshot taken since
    read(0, LANE_CONFIG, 0, 1, words);
    check(words[0] === 64'h08, $sformatf("lane 0 LANE_CONTROL reads %h after the main reset, not 08", words[0]));
    read(0, GLOBAL, TIMESTAMP, 1, words);
    $display("timestamp after the reset, before a snapshot: %0d", words[0]);
    check(words[0] === 64'h0, $sformatf("timestamp snapshot reads %0d after the main reset, not 0", words[0]));
    read(0, LANE_STATUS, LINK_ERRORS, 4, words);
    for (int k = 0; k < 4; k++) begin
      check(words[k] === 64'h0, $sformatf("lane 0 snapshot word %0d reads %0d after the main reset, not 0", k + 1,
                                          words[k]));
    end

    // second snapshot, counted from the new reset
    wait (main_cycle >= release_cycle + RUN_CYCLES / 3);
    take_snapshot("after the reset", release_cycle, stamp_after, counters_after, second_taken);
    check(stamp_after < stamp_before + (second_taken - first_taken),
          $sformatf("timestamp %0d after the reset is not below %0d that a run without it gives", stamp_after,
                    stamp_before + (second_taken - first_taken)));
    foreach (counters_after[k]) begin
      check(counters_after[k] === 64'h0, $sformatf("lane 0 snapshot word %0d reads %0d with the lane disabled by the reset",
                                                   k + 1, counters_after[k]));
    end

    finish_run("");
  end

endmodule
