module carrier_sum (
  input clk,
  input [31:0] carrier0,
  input [31:0] carrier1,
  output reg [31:0] sum
);

  wire signed [16:0] sum_i = $signed(carrier0[15:0]) + $signed(carrier1[15:0]);
  wire signed [16:0] sum_q = $signed(carrier0[31:16]) + $signed(carrier1[31:16]);

  always @(posedge clk) begin
    sum <= {saturate_16(sum_q), saturate_16(sum_i)};
  end

  function [15:0] saturate_16;
    input signed [16:0] value;
    begin
      if (value[16] != value[15]) begin
        saturate_16 = {value[16], {15{~value[16]}}};
      end else begin
        saturate_16 = value[15:0];
      end
    end
  endfunction

endmodule
