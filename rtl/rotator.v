module rotator (
  input clk,
  input rst,
  input scan_en,
  input [31:0] sample,
  input [31:0] cross_sample,
  input valid,
  input signed [17:0] sine,
  input signed [17:0] cosine,
  input signed [17:0] cross_sine,
  input signed [17:0] cross_cosine,
  output reg [31:0] rotated
);

  // valid of the sample in stages 2 to 4
  reg [2:0] valid_stage;

  always @(posedge clk) begin
    if (rst) begin
      valid_stage <= 3'd0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid};
    end
  end

  // the multiplier stages stop while no valid sample is in them. Their
  // stale contents never reach the output, because the last stage writes
  // zero for an invalid sample.
  wire multiply_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(valid | valid_stage[0] | valid_stage[1]),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  wire signed [34:0] product_i;
  wire signed [34:0] product_q;

  complex_multiply #(
    .WIDTH(18)
  ) u_multiply (
    .clk(multiply_clk),
    .a_i(sample[15:0]),
    .a_q(sample[31:16]),
    .b_i(cosine),
    .b_q(sine),
    .cross_a_i(cross_sample[15:0]),
    .cross_a_q(cross_sample[31:16]),
    .cross_b_i(cross_cosine),
    .cross_b_q(cross_sine),
    .product_i(product_i),
    .product_q(product_q)
  );

  // round half up, saturate
  // verilator lint_off UNUSEDSIGNAL
  wire signed [34:0] sum_i = product_i + 35'sd65536;
  wire signed [34:0] sum_q = product_q + 35'sd65536;
  // verilator lint_on UNUSEDSIGNAL
  wire signed [17:0] rounded_i = sum_i[34:17];
  wire signed [17:0] rounded_q = sum_q[34:17];

  always @(posedge clk) begin
    if (rst | ~valid_stage[2]) begin
      rotated <= 32'd0;
    end else begin
      rotated <= {saturate_16(rounded_q), saturate_16(rounded_i)};
    end
  end

  function [15:0] saturate_16;
    input signed [17:0] value;
    begin
      if (value[17:15] != {3{value[17]}}) begin
        saturate_16 = {value[17], {15{~value[17]}}};
      end else begin
        saturate_16 = value[15:0];
      end
    end
  endfunction

endmodule
