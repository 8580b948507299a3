module fractional_delay (
  input clk,
  input rst,
  input [47:0] count,
  input [31:0] sum,
  input pending,
  input [31:0] delay,
  input [31:0] rate,
  input [47:0] match,
  output reg taken,
  output reg clamp,
  output [31:0] sample,
  output [31:0] power_sample
);

  // the delay register holds D[C - 6], the value that selects the window of
  // the slot now in the carrier sum register, so an update that sets D[N]
  // is loaded in the cycle C = N + 5, the cycle after the count meets N + 4
  always @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= pending & (count == match);
    end
  end

  // delay accumulator
  reg [39:0] delay_value;
  reg signed [31:0] delay_rate;

  wire signed [41:0] advanced = $signed({2'b00, delay_value}) + $signed({{10{delay_rate[31]}}, delay_rate});
  wire below = advanced[41];
  wire above = ~advanced[41] & advanced[40];
  wire [39:0] delay_next = taken ? {delay, 8'd0} : below ? 40'd0 : above ? {40{1'b1}} : advanced[39:0];

  (* keep *)
  always @(posedge clk) begin
    if (rst) begin
      delay_value <= 40'd0;
    end else begin
      delay_value <= delay_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      delay_rate <= 32'sd0;
      clamp <= 1'b0;
    end else if (taken) begin
      delay_rate <= rate;
    end else if (below | above) begin
      clamp <= 1'b1;
    end
  end

  // the whole-sample select of the window drives some 350 multiplexers, so
  // it is held in eight copies beside the accumulator, one for each 4-bit
  // slice of I and Q. Keep stops synthesis from merging the equal registers.
  reg [8*4-1:0] whole;

  (* keep *)
  always @(posedge clk) begin
    if (rst) begin
      whole <= 32'd0;
    end else begin
      whole <= {8{delay_next[39:36]}};
    end
  end

  wire [11:0] fraction = delay_value[35:24];

  // sum history, entry j holds s[N - j]
  reg [18*32-1:0] history;

  always @(posedge clk) begin
    history <= {history[17*32-1:0], sum};
  end

  wire [19*32-1:0] line = {history, sum};

  // window select: entry i of each level is line[i + the shift so far]
  wire [11*32-1:0] by_8;
  wire [7*32-1:0] by_4;
  wire [5*32-1:0] by_2;
  wire [4*32-1:0] window;

  genvar i;
  genvar slice;

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
      wire [3:0] shift = whole[slice*4 +: 4];

      for (i = 0; i < 11; i = i + 1) begin : g_by_8
        assign by_8[i*32+slice*4 +: 4] = shift[3] ? line[(i+8)*32+slice*4 +: 4] : line[i*32+slice*4 +: 4];
      end
      for (i = 0; i < 7; i = i + 1) begin : g_by_4
        assign by_4[i*32+slice*4 +: 4] = shift[2] ? by_8[(i+4)*32+slice*4 +: 4] : by_8[i*32+slice*4 +: 4];
      end
      for (i = 0; i < 5; i = i + 1) begin : g_by_2
        assign by_2[i*32+slice*4 +: 4] = shift[1] ? by_4[(i+2)*32+slice*4 +: 4] : by_4[i*32+slice*4 +: 4];
      end
      for (i = 0; i < 4; i = i + 1) begin : g_by_1
        assign window[i*32+slice*4 +: 4] = shift[0] ? by_2[(i+1)*32+slice*4 +: 4] : by_2[i*32+slice*4 +: 4];
      end
    end
  endgenerate

  // the fraction is recoded once into seven radix-4 digits, each a sign and
  // a choice of one or two times the multiplicand, so the three multiply-adds
  // below sum seven rows of partial products instead of twelve
  wire [13:0] fraction_bits = {2'b00, fraction};
  wire [20:0] digits;

  genvar k;

  generate
    for (k = 0; k < 7; k = k + 1) begin : g_digit
      wire upper = fraction_bits[2*k+1];
      wire middle = fraction_bits[2*k];
      wire lower = (k == 0) ? 1'b0 : fraction_bits[2*k-1];

      assign digits[3*k] = middle ^ lower;
      assign digits[3*k+1] = (upper & ~middle & ~lower) | (~upper & middle & lower);
      assign digits[3*k+2] = upper;
    end
  endgenerate

  // digits follow their slot
  reg [20:0] digits_7;
  reg [20:0] digits_8;
  reg [20:0] digits_9;

  always @(posedge clk) begin
    digits_7 <= digits;
    digits_8 <= digits_7;
    digits_9 <= digits_8;
  end

  // interpolator in Farrow form, I in bits 15:0 and Q in bits 31:16
  genvar part;

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire signed [19:0] a = {{4{window[part*16+15]}}, window[part*16 +: 16]};
      wire signed [19:0] b = {{4{window[32+part*16+15]}}, window[32+part*16 +: 16]};
      wire signed [19:0] c = {{4{window[64+part*16+15]}}, window[64+part*16 +: 16]};
      wire signed [19:0] d = {{4{window[96+part*16+15]}}, window[96+part*16 +: 16]};

      // coefficients, stage 7
      reg signed [19:0] c1;
      reg signed [19:0] c2;
      reg signed [18:0] c3;
      reg signed [15:0] b_7;

      wire signed [19:0] c1_sum = (c <<< 2) + (c <<< 1) - (a <<< 1) - (b <<< 1) - b - d;
      wire signed [19:0] c2_sum = (a <<< 1) + a - (b <<< 2) - (b <<< 1) + (c <<< 1) + c;
      // verilator lint_off UNUSEDSIGNAL
      wire signed [19:0] c3_sum = (b <<< 1) + b - (c <<< 1) - c + d - a;
      // verilator lint_on UNUSEDSIGNAL

      always @(posedge clk) begin
        c1 <= c1_sum;
        c2 <= c2_sum;
        c3 <= c3_sum[18:0];
        b_7 <= b[15:0];
      end

      // t2 = C2 + rnd12(u C3), stage 8
      // verilator lint_off UNUSEDSIGNAL
      wire signed [31:0] t2_sum = recoded_product({c3[18], c3}, digits_7) + $signed({c2, 12'd0}) + 32'sd2048;
      // verilator lint_on UNUSEDSIGNAL
      reg signed [19:0] t2;
      reg signed [19:0] c1_8;
      reg signed [15:0] b_8;

      always @(posedge clk) begin
        t2 <= t2_sum[31:12];
        c1_8 <= c1;
        b_8 <= b_7;
      end

      // t1 = C1 + rnd12(u t2), stage 9
      // verilator lint_off UNUSEDSIGNAL
      wire signed [31:0] t1_sum = recoded_product(t2, digits_8) + $signed({c1_8, 12'd0}) + 32'sd2048;
      // verilator lint_on UNUSEDSIGNAL
      reg signed [19:0] t1;
      reg signed [15:0] b_9;

      always @(posedge clk) begin
        t1 <= t1_sum[31:12];
        b_9 <= b_8;
      end

      // t0 = rnd12(u t1), stage 10
      // verilator lint_off UNUSEDSIGNAL
      wire signed [31:0] t0_sum = recoded_product(t1, digits_9) + 32'sd2048;
      // verilator lint_on UNUSEDSIGNAL
      reg signed [19:0] t0;
      reg signed [15:0] b_10;

      always @(posedge clk) begin
        t0 <= t0_sum[31:12];
        b_10 <= b_9;
      end

      // x = sat16(b + rnd16(t0 / 6)), stage 11
      // verilator lint_off UNUSEDSIGNAL
      wire signed [32:0] x_sum = t0 * 33'sd10923 + $signed({b_10[15], b_10, 16'd0}) + 33'sd32768;
      // verilator lint_on UNUSEDSIGNAL
      wire signed [16:0] x_rounded = x_sum[32:16];
      wire [15:0] x_saturated = x_rounded[16] != x_rounded[15] ? {x_rounded[16], {15{~x_rounded[16]}}} : x_rounded[15:0];
      reg [15:0] x;
      reg [15:0] x_power;

      // the power squares take their own copy of the output, and keep stops
      // synthesis from merging the two
      (* keep *)
      always @(posedge clk) begin
        x <= x_saturated;
      end

      (* keep *)
      always @(posedge clk) begin
        x_power <= x_saturated;
      end

      assign sample[part*16 +: 16] = x;
      assign power_sample[part*16 +: 16] = x_power;
    end
  endgenerate

  // sum of the rows digit * multiplicand * 4^k; a negative row is the
  // complement of its magnitude, and its +1 is added at the row's lowest bit
  function signed [31:0] recoded_product;
    input signed [19:0] multiplicand;
    input [20:0] row_digits;
    integer row;
    reg signed [20:0] magnitude;
    reg signed [31:0] term;
    reg signed [31:0] carry;
    begin
      recoded_product = 32'sd0;
      for (row = 0; row < 7; row = row + 1) begin
        if (row_digits[3*row+1]) begin
          magnitude = {multiplicand, 1'b0};
        end else if (row_digits[3*row]) begin
          magnitude = {multiplicand[19], multiplicand};
        end else begin
          magnitude = 21'sd0;
        end
        if (row_digits[3*row+2]) begin
          term = {{11{~magnitude[20]}}, ~magnitude};
        end else begin
          term = {{11{magnitude[20]}}, magnitude};
        end
        carry = {31'd0, row_digits[3*row+2]};
        recoded_product = recoded_product + (term <<< (2*row)) + (carry <<< (2*row));
      end
    end
  endfunction

endmodule
