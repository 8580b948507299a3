module complex_multiply #(
  parameter WIDTH = 18
) (
  input clk,
  input signed [15:0] a_i,
  input signed [15:0] a_q,
  input signed [WIDTH-1:0] b_i,
  input signed [WIDTH-1:0] b_q,
  output reg signed [WIDTH+16:0] product_i,
  output reg signed [WIDTH+16:0] product_q
);

  // each coefficient is split at bit 9 into a signed upper part and an
  // unsigned lower part, so every partial product is at most 16 x 9.
  localparam UPPER = WIDTH - 9;

  wire signed [UPPER-1:0] b_i_upper = b_i[WIDTH-1:9];
  wire signed [UPPER-1:0] b_q_upper = b_q[WIDTH-1:9];
  wire signed [9:0] b_i_lower = {1'b0, b_i[8:0]};
  wire signed [9:0] b_q_lower = {1'b0, b_q[8:0]};

  // partial products
  reg signed [UPPER+15:0] ii_upper;
  reg signed [UPPER+15:0] qq_upper;
  reg signed [UPPER+15:0] iq_upper;
  reg signed [UPPER+15:0] qi_upper;
  reg signed [24:0] ii_lower;
  reg signed [24:0] qq_lower;
  reg signed [24:0] iq_lower;
  reg signed [24:0] qi_lower;

  always @(posedge clk) begin
    ii_upper <= a_i * b_i_upper;
    qq_upper <= a_q * b_q_upper;
    iq_upper <= a_i * b_q_upper;
    qi_upper <= a_q * b_i_upper;
    ii_lower <= a_i * b_i_lower;
    qq_lower <= a_q * b_q_lower;
    iq_lower <= a_i * b_q_lower;
    qi_lower <= a_q * b_i_lower;
  end

  // real products
  reg signed [WIDTH+15:0] ii;
  reg signed [WIDTH+15:0] qq;
  reg signed [WIDTH+15:0] iq;
  reg signed [WIDTH+15:0] qi;

  always @(posedge clk) begin
    ii <= $signed({ii_upper, 9'd0}) + $signed({{UPPER{ii_lower[24]}}, ii_lower});
    qq <= $signed({qq_upper, 9'd0}) + $signed({{UPPER{qq_lower[24]}}, qq_lower});
    iq <= $signed({iq_upper, 9'd0}) + $signed({{UPPER{iq_lower[24]}}, iq_lower});
    qi <= $signed({qi_upper, 9'd0}) + $signed({{UPPER{qi_lower[24]}}, qi_lower});
  end

  // complex sum
  always @(posedge clk) begin
    product_i <= ii - qq;
    product_q <= iq + qi;
  end

endmodule
