module complex_multiply #(
  parameter WIDTH = 18
) (
  input clk,
  input signed [15:0] a_i,
  input signed [15:0] a_q,
  input signed [WIDTH-1:0] b_i,
  input signed [WIDTH-1:0] b_q,
  input signed [15:0] cross_a_i,
  input signed [15:0] cross_a_q,
  input signed [WIDTH-1:0] cross_b_i,
  input signed [WIDTH-1:0] cross_b_q,
  output reg signed [WIDTH+16:0] product_i,
  output reg signed [WIDTH+16:0] product_q
);

  // each coefficient is cut at bits 6 and 12 into a signed upper part and
  // two unsigned parts, so every partial product is at most 16 x 6. The
  // cross products iq and qi take their own copies of the operands, so each
  // operand register drives the partial products of one real product only.
  localparam UPPER = WIDTH - 12;

  wire signed [UPPER-1:0] b_i_upper = b_i[WIDTH-1:12];
  wire signed [UPPER-1:0] b_q_upper = b_q[WIDTH-1:12];
  wire signed [6:0] b_i_middle = {1'b0, b_i[11:6]};
  wire signed [6:0] b_q_middle = {1'b0, b_q[11:6]};
  wire signed [6:0] b_i_lower = {1'b0, b_i[5:0]};
  wire signed [6:0] b_q_lower = {1'b0, b_q[5:0]};
  wire signed [UPPER-1:0] cross_b_i_upper = cross_b_i[WIDTH-1:12];
  wire signed [UPPER-1:0] cross_b_q_upper = cross_b_q[WIDTH-1:12];
  wire signed [6:0] cross_b_i_middle = {1'b0, cross_b_i[11:6]};
  wire signed [6:0] cross_b_q_middle = {1'b0, cross_b_q[11:6]};
  wire signed [6:0] cross_b_i_lower = {1'b0, cross_b_i[5:0]};
  wire signed [6:0] cross_b_q_lower = {1'b0, cross_b_q[5:0]};

  // partial products
  reg signed [UPPER+15:0] ii_upper;
  reg signed [UPPER+15:0] qq_upper;
  reg signed [UPPER+15:0] iq_upper;
  reg signed [UPPER+15:0] qi_upper;
  reg signed [21:0] ii_middle;
  reg signed [21:0] qq_middle;
  reg signed [21:0] iq_middle;
  reg signed [21:0] qi_middle;
  reg signed [21:0] ii_lower;
  reg signed [21:0] qq_lower;
  reg signed [21:0] iq_lower;
  reg signed [21:0] qi_lower;

  always @(posedge clk) begin
    ii_upper <= a_i * b_i_upper;
    qq_upper <= a_q * b_q_upper;
    iq_upper <= cross_a_i * cross_b_q_upper;
    qi_upper <= cross_a_q * cross_b_i_upper;
    ii_middle <= a_i * b_i_middle;
    qq_middle <= a_q * b_q_middle;
    iq_middle <= cross_a_i * cross_b_q_middle;
    qi_middle <= cross_a_q * cross_b_i_middle;
    ii_lower <= a_i * b_i_lower;
    qq_lower <= a_q * b_q_lower;
    iq_lower <= cross_a_i * cross_b_q_lower;
    qi_lower <= cross_a_q * cross_b_i_lower;
  end

  // real products
  reg signed [WIDTH+15:0] ii;
  reg signed [WIDTH+15:0] qq;
  reg signed [WIDTH+15:0] iq;
  reg signed [WIDTH+15:0] qi;

  always @(posedge clk) begin
    ii <= $signed({ii_upper, 12'd0}) + $signed({{UPPER{ii_middle[21]}}, ii_middle, 6'd0}) + $signed({{(UPPER+6){ii_lower[21]}}, ii_lower});
    qq <= $signed({qq_upper, 12'd0}) + $signed({{UPPER{qq_middle[21]}}, qq_middle, 6'd0}) + $signed({{(UPPER+6){qq_lower[21]}}, qq_lower});
    iq <= $signed({iq_upper, 12'd0}) + $signed({{UPPER{iq_middle[21]}}, iq_middle, 6'd0}) + $signed({{(UPPER+6){iq_lower[21]}}, iq_lower});
    qi <= $signed({qi_upper, 12'd0}) + $signed({{UPPER{qi_middle[21]}}, qi_middle, 6'd0}) + $signed({{(UPPER+6){qi_lower[21]}}, qi_lower});
  end

  // complex sum
  always @(posedge clk) begin
    product_i <= ii - qq;
    product_q <= iq + qi;
  end

endmodule
