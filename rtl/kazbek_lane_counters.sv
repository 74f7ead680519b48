// Link and eye counters of one lane, with their snapshots.
// The front's results are first registered as per-word steps, and the live counters add them one cycle
// later, so a snapshot pulse in cycle s copies the counts of the words at the pins up to cycle s - 7.
// The snapshot registers are clocked only by the pulse (and by reset).
module kazbek_lane_counters
  import kazbek_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic [WORD_BITS-1:0]  mask,
  input  logic                  word_compared,
  input  logic [6:0]            main_word_errors,
  input  logic [6:0]            eye_word_errors,
  input  logic                  snapshot,
  input  logic                  clear_counters,
  input  logic                  link_bits_load,
  input  logic [63:0]           link_bits_value,
  output logic [COUNT_BITS-1:0] link_errors_snapshot,
  output logic [63:0]           link_bits_snapshot,
  output logic [COUNT_BITS-1:0] eye_errors_snapshot,
  output logic [63:0]           eye_bits_snapshot,
  output logic [6:0]            mask_bits
);

  logic [6:0]            link_error_step;
  logic [6:0]            eye_error_step;
  logic [6:0]            bit_step;
  logic [COUNT_BITS-1:0] link_errors;
  logic [63:0]           link_bits;
  logic [COUNT_BITS-1:0] eye_errors;
  logic [63:0]           eye_bits;
  logic                  snapshot_clk;

  // bits of a compared word, also used by the lock check
  kazbek_front_popcount u_mask_bits (
    .clk   (clk),
    .rst   (rst),
    .bits  (mask),
    .count (mask_bits)
  );

  // steps of the word
  always_ff @(posedge clk) begin
    if (rst) begin
      link_error_step <= '0;
      eye_error_step  <= '0;
      bit_step        <= '0;
    end else begin
      link_error_step <= word_compared ? main_word_errors : '0;
      eye_error_step  <= word_compared ? eye_word_errors : '0;
      bit_step        <= word_compared ? mask_bits : '0;
    end
  end

  // live counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      link_errors <= '0;
      eye_errors  <= '0;
      eye_bits    <= '0;
    end else begin
      link_errors <= link_errors + COUNT_BITS'(link_error_step);
      eye_errors  <= eye_errors + COUNT_BITS'(eye_error_step);
      eye_bits    <= eye_bits + 64'(bit_step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      link_bits <= '0;
    end else if (link_bits_load) begin
      link_bits <= link_bits_value;
    end else begin
      link_bits <= link_bits + 64'(bit_step);
    end
  end

  // snapshots
  kazbek_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot || rst),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      link_errors_snapshot <= '0;
      link_bits_snapshot   <= '0;
      eye_errors_snapshot  <= '0;
      eye_bits_snapshot    <= '0;
    end else begin
      link_errors_snapshot <= link_errors;
      link_bits_snapshot   <= link_bits;
      eye_errors_snapshot  <= eye_errors;
      eye_bits_snapshot    <= eye_bits;
    end
  end

endmodule
