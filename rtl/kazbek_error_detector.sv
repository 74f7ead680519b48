// Masked error count of one slicer word
module kazbek_error_detector
  import kazbek_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [WORD_BITS-1:0] word,
  input  logic [WORD_BITS-1:0] reference,
  input  logic [WORD_BITS-1:0] mask,
  output logic [6:0]           errors
);

  logic [WORD_BITS-1:0] difference;

  // masked difference
  always_ff @(posedge clk) begin
    if (rst) begin
      difference <= '0;
    end else begin
      difference <= (word ^ reference) & mask;
    end
  end

  // error count
  kazbek_front_popcount u_popcount (
    .clk   (clk),
    .rst   (rst),
    .bits  (difference),
    .count (errors)
  );

endmodule
