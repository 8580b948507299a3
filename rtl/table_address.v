module table_address #(
  parameter TAPS = 3
) (
  input clk,
  input rst,
  input scan_en,
  input gate_open,
  input [47:0] count,
  input [31:0] sample,
  input pending,
  input bank,
  input enable,
  input [4:0] shift,
  input [47:0] match,
  output reg taken,
  output [TAPS*7-1:0] address,
  output reg read_bank,
  output reg tap_enable,
  output busy,
  output active_bank,
  output pd_on
);

  // the settings register holds the settings of the slot whose power is in
  // stage 13, so a table event for output N is loaded in the cycle C = N + 12,
  // the cycle after the count meets N + 11
  always @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= pending & (count == match);
    end
  end

  // settings and their flags along the pipeline
  reg setting_bank;
  reg setting_enable;
  reg [4:0] setting_shift;
  reg address_bank;
  reg address_enable;
  reg read_enable;

  always @(posedge clk) begin
    if (rst) begin
      setting_bank <= 1'b0;
      setting_enable <= 1'b0;
      setting_shift <= 5'd0;
    end else if (taken) begin
      setting_bank <= bank;
      setting_enable <= enable;
      setting_shift <= shift;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      address_bank <= 1'b0;
      address_enable <= 1'b0;
      read_bank <= 1'b0;
      read_enable <= 1'b0;
      tap_enable <= 1'b0;
    end else begin
      address_bank <= setting_bank;
      address_enable <= setting_enable;
      read_bank <= address_bank;
      read_enable <= address_enable;
      tap_enable <= read_enable;
    end
  end

  assign active_bank = setting_bank;
  assign pd_on = setting_enable;
  assign busy = (pending & enable) | setting_enable | address_enable | read_enable | tap_enable;

  wire gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_open),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // power in two stages, each square cut at bits 6 and 12 so that every
  // partial product is at most 16 x 6
  wire signed [15:0] sample_i = sample[15:0];
  wire signed [15:0] sample_q = sample[31:16];
  wire signed [3:0] sample_i_upper = sample[15:12];
  wire signed [3:0] sample_q_upper = sample[31:28];
  wire signed [6:0] sample_i_middle = {1'b0, sample[11:6]};
  wire signed [6:0] sample_q_middle = {1'b0, sample[27:22]};
  wire signed [6:0] sample_i_lower = {1'b0, sample[5:0]};
  wire signed [6:0] sample_q_lower = {1'b0, sample[21:16]};

  reg signed [19:0] ii_upper;
  reg signed [19:0] qq_upper;
  reg signed [21:0] ii_middle;
  reg signed [21:0] qq_middle;
  reg signed [21:0] ii_lower;
  reg signed [21:0] qq_lower;

  always @(posedge gated_clk) begin
    ii_upper <= sample_i * sample_i_upper;
    qq_upper <= sample_q * sample_q_upper;
    ii_middle <= sample_i * sample_i_middle;
    qq_middle <= sample_q * sample_q_middle;
    ii_lower <= sample_i * sample_i_lower;
    qq_lower <= sample_q * sample_q_lower;
  end

  // the terms can be negative, but their sum is at most 2^31, so it is
  // formed modulo 2^32.
  wire [31:0] power_sum = {ii_upper, 12'd0} + {{4{ii_middle[21]}}, ii_middle, 6'd0} + {{10{ii_lower[21]}}, ii_lower}
    + {qq_upper, 12'd0} + {{4{qq_middle[21]}}, qq_middle, 6'd0} + {{10{qq_lower[21]}}, qq_lower};

  // power of slots N, N-1, ... in stage 13
  reg [TAPS*32-1:0] power;

  always @(posedge gated_clk) begin
    power <= {power[(TAPS-1)*32-1:0], power_sum};
  end

  // shift and clamp with the settings of slot N, then the address registers
  // beside the memories
  reg [TAPS*7-1:0] address_register;

  genvar tap;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
      wire [31:0] shifted = power[tap*32 +: 32] >> setting_shift;

      always @(posedge gated_clk) begin
        if (|shifted[31:7]) begin
          address_register[tap*7 +: 7] <= 7'd127;
        end else begin
          address_register[tap*7 +: 7] <= shifted[6:0];
        end
      end
    end
  endgenerate

  assign address = address_register;

endmodule
