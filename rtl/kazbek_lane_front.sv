// Lane front: input stage, reference generator, detectors, lock state and counters.
// The word at the pins in cycle t is compared with its reference in t+3, counted in t+4 and t+5, and its
// results leave in t+5 (FRONT_LATENCY). Everything up to the detectors runs on a clock that stops while
// the lane is disabled. The lock state and the counters stay on clk.
module kazbek_lane_front
  import kazbek_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [71:0] phy_main_data,
  input  logic [71:0] phy_eye_data,
  input  logic        phy_lane_ready,
  input  logic        enable,
  input  logic [2:0]  pattern,
  input  logic        invert,
  input  logic [71:0] mask,
  input  logic        resync,
  input  logic        snapshot,
  input  logic        clear_counters,
  input  logic        link_bits_load,
  input  logic [63:0] link_bits_value,
  output logic        word_compared,
  output logic [6:0]  eye_errors,
  output logic        locked,
  output logic [47:0] link_errors_snapshot,
  output logic [63:0] link_bits_snapshot,
  output logic [47:0] eye_errors_snapshot,
  output logic [63:0] eye_bits_snapshot
);

  logic        front_clk;
  logic [30:0] pin_main_tail;
  logic        pin_ready;
  logic [71:0] fanout_main;
  logic [71:0] fanout_eye;
  logic        fanout_ready;
  logic        seed_load;
  logic        seed_nonzero;
  logic [71:0] reference;
  logic [6:0]  main_errors;
  logic [6:0]  mask_bits;

  // front clock
  // The gate is also open in reset so the gated flops take their reset values.
  kazbek_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (enable || rst),
    .test_mode (test_mode),
    .gated_clk (front_clk)
  );

  // pin and fan-out registers
  kazbek_input_stage u_input_stage (
    .clk            (front_clk),
    .rst            (rst),
    .phy_main_data  (phy_main_data),
    .phy_eye_data   (phy_eye_data),
    .phy_lane_ready (phy_lane_ready),
    .pin_main_tail  (pin_main_tail),
    .pin_ready      (pin_ready),
    .fanout_main    (fanout_main),
    .fanout_eye     (fanout_eye),
    .fanout_ready   (fanout_ready)
  );

  // reference word
  kazbek_prbs_generator u_generator (
    .clk          (front_clk),
    .rst          (rst),
    .pattern      (pattern),
    .invert       (invert),
    .seed_bits    (pin_main_tail),
    .seed_load    (seed_load),
    .seed_nonzero (seed_nonzero),
    .reference    (reference)
  );

  // detectors
  kazbek_error_detector u_main_detector (
    .clk       (front_clk),
    .rst       (rst),
    .word      (fanout_main),
    .reference (reference),
    .mask      (mask),
    .errors    (main_errors)
  );

  kazbek_error_detector u_eye_detector (
    .clk       (front_clk),
    .rst       (rst),
    .word      (fanout_eye),
    .reference (reference),
    .mask      (mask),
    .errors    (eye_errors)
  );

  // lock state
  kazbek_sync_monitor u_sync_monitor (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .resync        (resync),
    .seed_ready    (pin_ready),
    .seed_nonzero  (seed_nonzero),
    .fanout_ready  (fanout_ready),
    .main_errors   (main_errors),
    .mask_bits     (mask_bits),
    .seed_load     (seed_load),
    .word_compared (word_compared),
    .locked        (locked)
  );

  // counters
  kazbek_lane_counters u_counters (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .mask                 (mask),
    .word_compared        (word_compared),
    .main_word_errors     (main_errors),
    .eye_word_errors      (eye_errors),
    .snapshot             (snapshot),
    .clear_counters       (clear_counters),
    .link_bits_load       (link_bits_load),
    .link_bits_value      (link_bits_value),
    .link_errors_snapshot (link_errors_snapshot),
    .link_bits_snapshot   (link_bits_snapshot),
    .eye_errors_snapshot  (eye_errors_snapshot),
    .eye_bits_snapshot    (eye_bits_snapshot),
    .mask_bits            (mask_bits)
  );

endmodule
