// Known control outputs after the shortest resets from an unknown start
module reset_x_tb;

  localparam int  LANES = 8;
  localparam real MAIN_PERIOD_NS = 0.6776;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam int  MAIN_RESET_CYCLES = 16;
  localparam int  FABRIC_RESET_CYCLES = 8;

  logic                  clk_main = 1'b0;
  logic                  clk_fabric = 1'b0;
  logic                  rst_main_n = 1'b0;
  logic                  rst_fabric_n = 1'b0;
  logic [2*LANES+2:0]    scan_out;
  logic [6*LANES-1:0]    phy_eye_phase;
  logic [7*LANES-1:0]    phy_eye_threshold;
  logic                  s_axis_tready;
  logic [63:0]           m_axis_tdata;
  logic                  m_axis_tvalid;
  logic                  m_axis_tlast;

  always #(MAIN_PERIOD_NS / 2) clk_main = ~clk_main;
  always #(FABRIC_PERIOD_NS / 2) clk_fabric = ~clk_fabric;

  kazbek_ed u_dut (
    .clk_main          (clk_main),
    .clk_fabric        (clk_fabric),
    .rst_main_n        (rst_main_n),
    .rst_fabric_n      (rst_fabric_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .phy_main_data     ('0),
    .phy_eye_data      ('0),
    .phy_lane_ready    ('0),
    .phy_eye_phase     (phy_eye_phase),
    .phy_eye_threshold (phy_eye_threshold),
    .s_axis_tdata      ('0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (1'b1)
  );

  // both resets held for their minimum, each released on a falling edge of its clock
  int main_cycles = 0;
  int fabric_cycles = 0;
  bit released = 1'b0;
  int settle_cycles;
  int run_cycles;
  real release_time;

  always @(posedge clk_main) begin
    main_cycles <= main_cycles + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_cycles <= fabric_cycles + 1;
  end

  // Assertions see the unknown start until the delayed core reset has acted, so they are
  // switched on with the check.
  initial begin
    $assertoff(0, u_dut);
    if (!$value$plusargs("settle=%d", settle_cycles)) begin
      settle_cycles = 16;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 400;
    end
    fork
      begin
        wait (main_cycles == MAIN_RESET_CYCLES);
        @(negedge clk_main);
        rst_main_n = 1'b1;
      end
      begin
        wait (fabric_cycles == FABRIC_RESET_CYCLES);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
    join
    release_time = $realtime;
    released = 1'b1;
  end

  // outputs sampled on their own clock, by main cycles after release
  typedef enum int {
    TREADY,
    TVALID,
    TLAST,
    TDATA,
    PHASE,
    THRESHOLD,
    OUTPUTS
  } output_t;

  string output_names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata", "phy_eye_phase",
                                    "phy_eye_threshold"};
  int    samples [OUTPUTS] = '{default: 0};
  int    unknown [OUTPUTS] = '{default: 0};
  int    last_unknown [OUTPUTS] = '{default: -1};
  int    main_after = 0;

  function automatic void sample(output_t index, logic [63:0] value);
    if ($isunknown(value)) begin
      last_unknown[index] = main_after;
    end
    if (main_after >= settle_cycles) begin
      samples[index]++;
      unknown[index] += $isunknown(value);
    end
  endfunction

  always @(posedge clk_main) begin
    if (released) begin
      main_after <= main_after + 1;
      if (main_after == settle_cycles) begin
        $asserton(0, u_dut);
      end
      sample(PHASE, phy_eye_phase);
      sample(THRESHOLD, phy_eye_threshold);
    end
  end

  always @(posedge clk_fabric) begin
    if (released) begin
      sample(TREADY, s_axis_tready);
      sample(TVALID, m_axis_tvalid);
      sample(TLAST, m_axis_tlast);
      if (m_axis_tvalid !== 1'b0) begin
        sample(TDATA, m_axis_tdata);
      end
    end
  end

  // report
  initial begin
    int passed;
    int failed;

    wait (released);
    wait (main_after == settle_cycles + run_cycles);
    passed = 0;
    failed = 0;
    $display("resets released at %.3f ns, after %0d main and %0d fabric cycles; checked from main cycle %0d for %0d cycles",
             release_time, MAIN_RESET_CYCLES, FABRIC_RESET_CYCLES, settle_cycles, run_cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("%s: not sampled (no beat): pass", output_names[index]);
      end else if (unknown[index] == samples[index]) begin
        $display("%s: never known, %0d of %0d samples unknown: FAIL", output_names[index], unknown[index], samples[index]);
      end else begin
        $display("%s: known from main cycle %0d, %0d of %0d samples unknown: %s", output_names[index],
                 last_unknown[index] + 1, unknown[index], samples[index], unknown[index] == 0 ? "pass" : "FAIL");
      end
      if (unknown[index] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
