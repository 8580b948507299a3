module predistorter #(
  parameter TAPS = 3
) (
  input clk,
  input rst,
  input scan_en,
  input gate_open,
  input [31:0] sample,
  input [TAPS*32-1:0] gains,
  input [TAPS*32-1:0] cross_gains,
  input tap_enable,
  output busy,
  output reg [35:0] shaped,
  output reg shaped_enable
);

  // delay line from stage 12 to stage 20. It carries the bypass, and its
  // entries in stages 16 to 15 + TAPS are the taps x[N - m] of the slot
  // entering the multipliers.
  reg [9*32-1:0] line;

  (* keep *)
  always @(posedge clk) begin
    line <= {line[8*32-1:0], sample};
  end

  // a copy of each tap entry feeds the cross products, and keep stops
  // synthesis from merging it with the line
  reg [TAPS*32-1:0] cross_taps;

  (* keep *)
  always @(posedge clk) begin
    cross_taps <= line[3*32 +: TAPS*32];
  end

  // predistorter on, stages 17 to 20
  reg [3:0] enable_stage;

  always @(posedge clk) begin
    if (rst) begin
      enable_stage <= 4'd0;
    end else begin
      enable_stage <= {enable_stage[2:0], tap_enable};
    end
  end

  assign busy = |enable_stage[2:0];

  wire gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_open),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // x[N - m] G_m, stages 17 to 19
  wire [TAPS*34-1:0] products_i;
  wire [TAPS*34-1:0] products_q;

  genvar tap;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
      wire signed [32:0] product_i;
      wire signed [32:0] product_q;

      complex_multiply #(
        .WIDTH(16)
      ) u_multiply (
        .clk(gated_clk),
        .a_i(line[(4+tap)*32 +: 16]),
        .a_q(line[(4+tap)*32+16 +: 16]),
        .b_i(gains[tap*32 +: 16]),
        .b_q(gains[tap*32+16 +: 16]),
        .cross_a_i(cross_taps[tap*32 +: 16]),
        .cross_a_q(cross_taps[tap*32+16 +: 16]),
        .cross_b_i(cross_gains[tap*32 +: 16]),
        .cross_b_q(cross_gains[tap*32+16 +: 16]),
        .product_i(product_i),
        .product_q(product_q)
      );

      assign products_i[tap*34 +: 34] = {product_i[32], product_i};
      assign products_q[tap*34 +: 34] = {product_q[32], product_q};
    end
  endgenerate

  // tap sum, rounded, stage 20
  // verilator lint_off UNUSEDSIGNAL
  wire signed [33:0] sum_i = tap_sum(products_i);
  wire signed [33:0] sum_q = tap_sum(products_q);
  // verilator lint_on UNUSEDSIGNAL
  reg signed [19:0] rounded_i;
  reg signed [19:0] rounded_q;

  always @(posedge gated_clk) begin
    rounded_i <= sum_i[33:14];
    rounded_q <= sum_q[33:14];
  end

  // saturate to 18 bits or take the bypass, stage 21
  wire [31:0] bypass = line[8*32 +: 32];

  always @(posedge clk) begin
    if (enable_stage[3]) begin
      shaped <= {saturate_18(rounded_q), saturate_18(rounded_i)};
    end else begin
      shaped <= {{2{bypass[31]}}, bypass[31:16], {2{bypass[15]}}, bypass[15:0]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      shaped_enable <= 1'b0;
    end else begin
      shaped_enable <= enable_stage[3];
    end
  end

  function signed [33:0] tap_sum;
    input [TAPS*34-1:0] products;
    integer m;
    begin
      tap_sum = 34'sd8192;
      for (m = 0; m < TAPS; m = m + 1) begin
        tap_sum = tap_sum + $signed(products[m*34 +: 34]);
      end
    end
  endfunction

  function [17:0] saturate_18;
    input signed [19:0] value;
    begin
      if (value[19:17] != {3{value[19]}}) begin
        saturate_18 = {value[19], {17{~value[19]}}};
      end else begin
        saturate_18 = value[17:0];
      end
    end
  endfunction

endmodule
