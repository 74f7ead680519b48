// Two-stage L4 unit: four times the leading-one position plus the next two bits
module kazbek_fit_log #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [7:0]       log4
);

  logic [WIDTH-1:0] value_held;
  logic [5:0]       position;
  logic [5:0]       position_held;
  logic [WIDTH+1:0] extended;
  logic [1:0]       fraction;

  // leading one
  always_comb begin
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        position = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_held <= value;
    position_held <= position;
  end

  // two bits below it, zero past bit 0
  assign extended = {value_held, 2'b00};

  always_comb begin
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (position_held == 6'(i)) begin
        fraction = extended[i +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    log4 <= {position_held, fraction};
  end

endmodule
