module nco (
  input clk,
  input rst,
  input [47:0] count,
  input pending,
  input [31:0] frequency,
  input [31:0] rate,
  input [47:0] match,
  output reg taken,
  output reg signed [17:0] sine,
  output reg signed [17:0] cosine,
  output reg signed [17:0] cross_sine,
  output reg signed [17:0] cross_cosine
);

  // the phase register holds P[C + 3], so an update that sets A[N] and R[N]
  // is loaded in the cycle C = N - 4, the cycle after the count meets N - 5
  always @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= pending & (count == match);
    end
  end

  // accumulators
  reg [31:0] phase;
  reg [63:0] accumulator;
  reg [31:0] rate_word;

  always @(posedge clk) begin
    if (rst) begin
      phase <= 32'd0;
      accumulator <= 64'd0;
      rate_word <= 32'd0;
    end else begin
      phase <= phase + accumulator[63:32];
      if (taken) begin
        accumulator <= {frequency, 32'd0};
        rate_word <= rate;
      end else begin
        accumulator <= accumulator + {{32{rate_word[31]}}, rate_word};
      end
    end
  end

  // table lookup, steps j and 255 - j side by side for j below 128
  wire [1:0] quadrant = phase[31:30];
  wire [7:0] sine_address = phase[29:22] ^ {8{quadrant[0]}};
  wire swap = sine_address[7];
  wire [6:0] rom_address = sine_address[6:0] ^ {7{swap}};
  wire [16:0] level;
  wire [15:0] slope;
  wire [16:0] mirror_level;
  wire [15:0] mirror_slope;

  nco_sine_rom u_rom (
    .address(rom_address),
    .level(level),
    .slope(slope),
    .mirror_level(mirror_level),
    .mirror_slope(mirror_slope)
  );

  reg [16:0] sine_base;
  reg [16:0] cosine_base;
  reg [15:0] sine_step;
  reg [15:0] cosine_step;
  reg [1:0] lookup_quadrant;
  reg signed [12:0] offset;

  always @(posedge clk) begin
    sine_base <= swap ? mirror_level : level;
    cosine_base <= swap ? level : mirror_level;
    sine_step <= swap ? mirror_slope : slope;
    cosine_step <= swap ? slope : mirror_slope;
    lookup_quadrant <= quadrant;
    offset <= {~phase[21], phase[20:9]};
  end

  // first-order correction products, each offset cut at bit 6 so that
  // every partial product is at most 17 x 7
  wire signed [6:0] offset_upper = offset[12:6];
  wire signed [6:0] offset_lower = {1'b0, offset[5:0]};

  reg signed [22:0] sine_correction_upper;
  reg signed [22:0] sine_correction_lower;
  reg signed [22:0] cosine_correction_upper;
  reg signed [22:0] cosine_correction_lower;
  reg [16:0] sine_held;
  reg [16:0] cosine_held;
  reg negate_sine_base;
  reg negate_sine_correction;
  reg negate_cosine_base;
  reg negate_cosine_correction;

  always @(posedge clk) begin
    sine_correction_upper <= $signed({1'b0, cosine_step}) * offset_upper;
    sine_correction_lower <= $signed({1'b0, cosine_step}) * offset_lower;
    cosine_correction_upper <= $signed({1'b0, sine_step}) * offset_upper;
    cosine_correction_lower <= $signed({1'b0, sine_step}) * offset_lower;
    sine_held <= sine_base;
    cosine_held <= cosine_base;
    negate_sine_base <= lookup_quadrant[1];
    negate_sine_correction <= lookup_quadrant[1] ^ lookup_quadrant[0];
    negate_cosine_base <= lookup_quadrant[1] ^ lookup_quadrant[0];
    negate_cosine_correction <= ~lookup_quadrant[1];
  end

  // sign, round and sum in one adder: -v is written as ~v + 1, with the ones
  // folded into the constant, two of them for a negated correction. The
  // cosine subtracts its rounded correction, so its constant is 2^18 - 1 in
  // place of 2^18.
  wire [37:0] sine_base_term = {{2{negate_sine_base}}, sine_held ^ {17{negate_sine_base}}, 19'd0};
  wire [37:0] sine_upper_term = {{9{sine_correction_upper[22]}}, sine_correction_upper, 6'd0} ^ {38{negate_sine_correction}};
  wire [37:0] sine_lower_term = {{15{sine_correction_lower[22]}}, sine_correction_lower} ^ {38{negate_sine_correction}};
  wire [37:0] sine_constant = {18'd0, negate_sine_base, 1'b1, 16'd0, negate_sine_correction, 1'b0};
  wire [37:0] cosine_base_term = {{2{negate_cosine_base}}, cosine_held ^ {17{negate_cosine_base}}, 19'd0};
  wire [37:0] cosine_upper_term = {{9{cosine_correction_upper[22]}}, cosine_correction_upper, 6'd0} ^ {38{negate_cosine_correction}};
  wire [37:0] cosine_lower_term = {{15{cosine_correction_lower[22]}}, cosine_correction_lower} ^ {38{negate_cosine_correction}};
  wire [37:0] cosine_constant = {18'd0, negate_cosine_base, negate_cosine_correction, {17{~negate_cosine_correction}}, 1'b1};
  // verilator lint_off UNUSEDSIGNAL
  wire [37:0] sine_total = sine_base_term + sine_upper_term + sine_lower_term + sine_constant;
  wire [37:0] cosine_total = cosine_base_term + cosine_upper_term + cosine_lower_term + cosine_constant;
  // verilator lint_on UNUSEDSIGNAL

  reg signed [18:0] sine_rounded;
  reg signed [18:0] cosine_rounded;

  always @(posedge clk) begin
    sine_rounded <= sine_total[37:19];
    cosine_rounded <= cosine_total[37:19];
  end

  wire signed [17:0] sine_clipped = clip(sine_rounded);
  wire signed [17:0] cosine_clipped = clip(cosine_rounded);

  // the three stages behind the phase register still hold samples from
  // before the reset, so the outputs of samples 0 to 2 are forced to the
  // value at phase zero.
  reg [2:0] flush;

  always @(posedge clk) begin
    if (rst) begin
      flush <= 3'b111;
    end else begin
      flush <= {1'b0, flush[2:1]};
    end
  end

  // the cross products of the rotator take a second copy of the outputs,
  // and keep stops synthesis from merging the two
  (* keep *)
  always @(posedge clk) begin
    if (flush[0]) begin
      sine <= 18'sd0;
      cosine <= 18'sd131071;
    end else begin
      sine <= sine_clipped;
      cosine <= cosine_clipped;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (flush[0]) begin
      cross_sine <= 18'sd0;
      cross_cosine <= 18'sd131071;
    end else begin
      cross_sine <= sine_clipped;
      cross_cosine <= cosine_clipped;
    end
  end

  function signed [17:0] clip;
    input signed [18:0] value;
    begin
      if (value > 19'sd131071) begin
        clip = 18'sd131071;
      end else if (value < -19'sd131071) begin
        clip = -18'sd131071;
      end else begin
        clip = value[17:0];
      end
    end
  endfunction

endmodule
