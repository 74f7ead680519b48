// Two-stage popcount of a lane word: 8-bit groups, then the total
module kazbek_front_popcount
  import kazbek_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [WORD_BITS-1:0] bits,
  output logic [6:0]           count
);

  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = WORD_BITS / GROUP_BITS;

  logic [GROUPS-1:0][3:0] group_ones;
  logic [GROUPS-1:0][3:0] group_count;
  logic [6:0]             total;

  // group counts
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ones[g] = '0;
      for (int i = 0; i < GROUP_BITS; i++) begin
        group_ones[g] = group_ones[g] + 4'(bits[GROUP_BITS * g + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_count <= '0;
    end else begin
      group_count <= group_ones;
    end
  end

  // word total
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 7'(group_count[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= total;
    end
  end

endmodule
