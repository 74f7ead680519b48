// Pin and fan-out registers of one lane
module kazbek_input_stage
  import kazbek_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [WORD_BITS-1:0] phy_main_data,
  input  logic [WORD_BITS-1:0] phy_eye_data,
  input  logic                 phy_lane_ready,
  output logic [30:0]          pin_main_tail,
  output logic                 pin_ready,
  output logic [WORD_BITS-1:0] fanout_main,
  output logic [WORD_BITS-1:0] fanout_eye,
  output logic                 fanout_ready
);

  logic [WORD_BITS-1:0] pin_main;
  logic [WORD_BITS-1:0] pin_eye;

  // pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_main  <= '0;
      pin_eye   <= '0;
      pin_ready <= 1'b0;
    end else begin
      pin_main  <= phy_main_data;
      pin_eye   <= phy_eye_data;
      pin_ready <= phy_lane_ready;
    end
  end

  assign pin_main_tail = pin_main[WORD_BITS-1 -: 31];

  // fan-out register
  always_ff @(posedge clk) begin
    if (rst) begin
      fanout_main  <= '0;
      fanout_eye   <= '0;
      fanout_ready <= 1'b0;
    end else begin
      fanout_main  <= pin_main;
      fanout_eye   <= pin_eye;
      fanout_ready <= pin_ready;
    end
  end

endmodule
