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

  // the phase register holds P[C + 2], so an update that sets A[N] and R[N]
  // is loaded in the cycle C = N - 3, the cycle after the count meets N - 4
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

  // first-order correction products
  reg signed [29:0] sine_correction;
  reg signed [29:0] cosine_correction;
  reg [16:0] sine_held;
  reg [16:0] cosine_held;
  reg negate_sine_base;
  reg negate_sine_correction;
  reg negate_cosine_base;
  reg negate_cosine_correction;

  always @(posedge clk) begin
    sine_correction <= $signed({1'b0, cosine_step}) * offset;
    cosine_correction <= $signed({1'b0, sine_step}) * offset;
    sine_held <= sine_base;
    cosine_held <= cosine_base;
    negate_sine_base <= lookup_quadrant[1];
    negate_sine_correction <= lookup_quadrant[1] ^ lookup_quadrant[0];
    negate_cosine_base <= lookup_quadrant[1] ^ lookup_quadrant[0];
    negate_cosine_correction <= ~lookup_quadrant[1];
  end

  // sign, round and sum in one adder: -v is written as ~v + 1, with the ones
  // folded into the constant. The cosine subtracts its rounded correction,
  // so its constant is 2^18 - 1 in place of 2^18.
  wire [37:0] sine_base_term = {{2{negate_sine_base}}, sine_held ^ {17{negate_sine_base}}, 19'd0};
  wire [37:0] sine_correction_term = {{8{sine_correction[29]}}, sine_correction} ^ {38{negate_sine_correction}};
  wire [37:0] sine_constant = {18'd0, negate_sine_base, 1'b1, 17'd0, negate_sine_correction};
  wire [37:0] cosine_base_term = {{2{negate_cosine_base}}, cosine_held ^ {17{negate_cosine_base}}, 19'd0};
  wire [37:0] cosine_correction_term = {{8{cosine_correction[29]}}, cosine_correction} ^ {38{negate_cosine_correction}};
  wire [37:0] cosine_constant = {18'd0, negate_cosine_base, negate_cosine_correction, {18{~negate_cosine_correction}}};
  // verilator lint_off UNUSEDSIGNAL
  wire [37:0] sine_total = sine_base_term + sine_correction_term + sine_constant;
  wire [37:0] cosine_total = cosine_base_term + cosine_correction_term + cosine_constant;
  // verilator lint_on UNUSEDSIGNAL
  wire signed [18:0] sine_rounded = sine_total[37:19];
  wire signed [18:0] cosine_rounded = cosine_total[37:19];
  wire signed [17:0] sine_clipped = clip(sine_rounded);
  wire signed [17:0] cosine_clipped = clip(cosine_rounded);

  // the two stages behind the phase register still hold samples from before
  // the reset, so the outputs of samples 0 and 1 are forced to the value at
  // phase zero.
  reg [1:0] flush;

  always @(posedge clk) begin
    if (rst) begin
      flush <= 2'b11;
    end else begin
      flush <= {1'b0, flush[1]};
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
