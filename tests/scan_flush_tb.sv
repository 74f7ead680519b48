// Scan flush of the stitched kazbek_ed netlist in shift mode
module scan_flush_tb;

  localparam int  CHAINS = 19;
  localparam real PERIOD_NS = 5.0;
  localparam int  MARKER_START = 16;
  localparam int  MARKER_STEP = 3;
  localparam int  TAIL_CYCLES = 64;

  logic                  clk = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;

  // Both clocks run in step, at 200 MHz.
  always #(PERIOD_NS / 2) clk = ~clk;

  kazbek_ed u_dut (
    .clk_main          (clk),
    .clk_fabric        (clk),
    .rst_main_n        (1'b1),
    .rst_fabric_n      (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .phy_main_data     ('0),
    .phy_eye_data      ('0),
    .phy_lane_ready    ('0),
    .phy_eye_phase     (),
    .phy_eye_threshold (),
    .s_axis_tdata      ('0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (),
    .m_axis_tdata      (),
    .m_axis_tvalid     (),
    .m_axis_tlast      (),
    .m_axis_tready     (1'b0)
  );

  // 0011 repeated, a quarter period later on each chain, with one bit flipped as the marker
  function automatic logic pattern_bit(int chain, int cycle);
    logic value;
    value = ((cycle + chain) >> 1) & 1;
    if (cycle == MARKER_START + MARKER_STEP * chain) begin
      value = ~value;
    end
    return value;
  endfunction

  // stitched lengths and polarities
  int stitched_length [CHAINS];
  int stitched_parity [CHAINS];
  int longest = 0;
  bit chains_read = 1'b0;

  initial begin
    string chains_file;
    int    file;
    int    chain;
    int    length;
    int    parity;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", chains_file);
    end
    for (int k = 0; k < CHAINS; k++) begin
      stitched_length[k] = -1;
      stitched_parity[k] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, length, parity) == 3) begin
      stitched_length[chain] = length;
      stitched_parity[chain] = parity;
      longest = (length > longest) ? length : longest;
    end
    $fclose(file);
    chains_read = 1'b1;
  end

  // shift, recording what goes in and what comes out
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  initial begin
    int cycles;
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    wait (chains_read);
    cycles = longest + MARKER_START + MARKER_STEP * CHAINS + TAIL_CYCLES;
    // The first bit goes in before the first rising edge, so nothing else is shifted in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        received[k].push_back(scan_out[k]);
        sent[k].push_back(pattern_bit(k, cycle));
        scan_in[k] = pattern_bit(k, cycle);
      end
      @(negedge clk);
    end

    // length from the marker, then every bit behind it
    for (int k = 0; k < CHAINS; k++) begin
      automatic int   marker = MARKER_START + MARKER_STEP * k;
      automatic int   length = -1;
      automatic int   wrong = 0;
      automatic int   unknown = 0;
      automatic logic inverted = 1'b0;
      automatic bit   ok;

      for (int cycle = marker; cycle < cycles; cycle++) begin
        if (!$isunknown({received[k][cycle], received[k][cycle-4]}) && received[k][cycle] != received[k][cycle-4]) begin
          length = cycle - marker;
          break;
        end
      end
      if (length >= 0) begin
        inverted = received[k][marker + length] ^ sent[k][marker];
        for (int cycle = length; cycle < cycles; cycle++) begin
          if ($isunknown(received[k][cycle])) begin
            unknown++;
          end else if (received[k][cycle] != (sent[k][cycle - length] ^ inverted)) begin
            wrong++;
          end
        end
      end

      ok = length > 0 && length == stitched_length[k] && inverted == stitched_parity[k] && wrong == 0 && unknown == 0;
      if (length < 0) begin
        $display("chain %2d: marker never seen in %0d cycles, stitched %0d flops: FAIL", k, cycles, stitched_length[k]);
      end else begin
        $display("chain %2d: %5d flops, stitched %5d, %s, %0d wrong and %0d unknown of %0d bits: %s", k, length,
                 stitched_length[k], inverted ? "inverting" : "not inverting", wrong, unknown, cycles - length, ok ? "pass" : "FAIL");
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan flush failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
