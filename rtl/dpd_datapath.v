module dpd_datapath #(
  parameter TAPS = 3
) (
  input clk,
  input rst,
  input scan_en,
  input [31:0] car0_data,
  input car0_valid,
  input [31:0] car1_data,
  input car1_valid,
  input [47:0] count,
  input trk0_pending,
  input [31:0] trk0_freq,
  input [31:0] trk0_rate,
  input [47:0] trk0_match,
  output trk0_taken,
  input trk1_pending,
  input [31:0] trk1_freq,
  input [31:0] trk1_rate,
  input [47:0] trk1_match,
  output trk1_taken,
  input dly_pending,
  input [31:0] dly_delay,
  input [31:0] dly_rate,
  input [47:0] dly_match,
  output dly_taken,
  input tbl_pending,
  input tbl_bank,
  input tbl_pd_on,
  input [4:0] tbl_shift,
  input [47:0] tbl_match,
  output tbl_taken,
  input ring_clk,
  input [TAPS-1:0] table_we,
  input [6:0] table_waddr,
  input [31:0] table_wdata,
  input table_wbank,
  output reg [31:0] dac_data,
  output reg dac_valid,
  output [38:0] pd_word,
  output active_bank,
  output pd_on,
  output delay_clamp
);

  // carrier input registers, stage 1, each carrier twice: once for the
  // direct and once for the cross products of its rotator, and keep stops
  // synthesis from merging the copies
  reg [31:0] carrier0;
  reg [31:0] carrier1;
  reg [31:0] cross_carrier0;
  reg [31:0] cross_carrier1;
  reg carrier0_valid;
  reg carrier1_valid;

  (* keep *)
  always @(posedge clk) begin
    carrier0 <= car0_data;
    carrier1 <= car1_data;
  end

  (* keep *)
  always @(posedge clk) begin
    cross_carrier0 <= car0_data;
    cross_carrier1 <= car1_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      carrier0_valid <= 1'b0;
      carrier1_valid <= 1'b0;
    end else begin
      carrier0_valid <= car0_valid;
      carrier1_valid <= car1_valid;
    end
  end

  // oscillators and rotators, stages 2 to 5
  wire signed [17:0] sine0;
  wire signed [17:0] cosine0;
  wire signed [17:0] sine1;
  wire signed [17:0] cosine1;
  wire signed [17:0] cross_sine0;
  wire signed [17:0] cross_cosine0;
  wire signed [17:0] cross_sine1;
  wire signed [17:0] cross_cosine1;
  wire [31:0] rotated0;
  wire [31:0] rotated1;

  nco u_nco0 (
    .clk(clk),
    .rst(rst),
    .count(count),
    .pending(trk0_pending),
    .frequency(trk0_freq),
    .rate(trk0_rate),
    .match(trk0_match),
    .taken(trk0_taken),
    .sine(sine0),
    .cosine(cosine0),
    .cross_sine(cross_sine0),
    .cross_cosine(cross_cosine0)
  );

  nco u_nco1 (
    .clk(clk),
    .rst(rst),
    .count(count),
    .pending(trk1_pending),
    .frequency(trk1_freq),
    .rate(trk1_rate),
    .match(trk1_match),
    .taken(trk1_taken),
    .sine(sine1),
    .cosine(cosine1),
    .cross_sine(cross_sine1),
    .cross_cosine(cross_cosine1)
  );

  rotator u_rotator0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sample(carrier0),
    .cross_sample(cross_carrier0),
    .valid(carrier0_valid),
    .sine(sine0),
    .cosine(cosine0),
    .cross_sine(cross_sine0),
    .cross_cosine(cross_cosine0),
    .rotated(rotated0)
  );

  rotator u_rotator1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sample(carrier1),
    .cross_sample(cross_carrier1),
    .valid(carrier1_valid),
    .sine(sine1),
    .cosine(cosine1),
    .cross_sine(cross_sine1),
    .cross_cosine(cross_cosine1),
    .rotated(rotated1)
  );

  // carrier sum, stage 6
  wire [31:0] sum;

  carrier_sum u_sum (
    .clk(clk),
    .carrier0(rotated0),
    .carrier1(rotated1),
    .sum(sum)
  );

  // fractional delay, stages 7 to 11
  wire [31:0] sample;
  wire [31:0] power_sample;

  fractional_delay u_delay (
    .clk(clk),
    .rst(rst),
    .count(count),
    .sum(sum),
    .pending(dly_pending),
    .delay(dly_delay),
    .rate(dly_rate),
    .match(dly_match),
    .taken(dly_taken),
    .clamp(delay_clamp),
    .sample(sample),
    .power_sample(power_sample)
  );

  // table address, stages 12 to 14
  wire gate_open;
  wire address_busy;
  wire multiply_busy;
  wire [TAPS*7-1:0] address;
  wire read_bank;
  wire tap_enable;

  assign gate_open = address_busy | multiply_busy;

  table_address #(
    .TAPS(TAPS)
  ) u_address (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .gate_open(gate_open),
    .count(count),
    .sample(power_sample),
    .pending(tbl_pending),
    .bank(tbl_bank),
    .enable(tbl_pd_on),
    .shift(tbl_shift),
    .match(tbl_match),
    .taken(tbl_taken),
    .address(address),
    .read_bank(read_bank),
    .tap_enable(tap_enable),
    .busy(address_busy),
    .active_bank(active_bank),
    .pd_on(pd_on)
  );

  // table read, stages 15 and 16
  wire [TAPS*32-1:0] gains;
  wire [TAPS*32-1:0] cross_gains;

  genvar tap;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : u_table
      table_memory u_memory (
        .core_clk(clk),
        .ring_clk(ring_clk),
        .scan_en(scan_en),
        .read_enable(gate_open),
        .read_address(address[tap*7 +: 7]),
        .read_bank(read_bank),
        .gain(gains[tap*32 +: 32]),
        .cross_gain(cross_gains[tap*32 +: 32]),
        .write_enable(table_we[tap]),
        .write_address(table_waddr),
        .write_data(table_wdata),
        .write_bank(table_wbank)
      );
    end
  endgenerate

  // predistorter, stages 17 to 21
  wire [35:0] shaped;
  wire shaped_enable;

  predistorter #(
    .TAPS(TAPS)
  ) u_predistorter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .gate_open(gate_open),
    .sample(sample),
    .gains(gains),
    .cross_gains(cross_gains),
    .tap_enable(tap_enable),
    .busy(multiply_busy),
    .shaped(shaped),
    .shaped_enable(shaped_enable)
  );

  // DAC output registers, stage 22
  wire [17:0] shaped_i = shaped[17:0];
  wire [17:0] shaped_q = shaped[35:18];
  wire clipped_i = shaped_i[17:15] != {3{shaped_i[17]}};
  wire clipped_q = shaped_q[17:15] != {3{shaped_q[17]}};
  wire [15:0] output_i = clipped_i ? {shaped_i[17], {15{~shaped_i[17]}}} : shaped_i[15:0];
  wire [15:0] output_q = clipped_q ? {shaped_q[17], {15{~shaped_q[17]}}} : shaped_q[15:0];
  wire output_valid = dac_valid | (count == 48'd21);

  always @(posedge clk) begin
    if (rst) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= output_valid;
    end
  end

  always @(posedge clk) begin
    if (rst | ~output_valid) begin
      dac_data <= 32'd0;
    end else begin
      dac_data <= {output_q, output_i};
    end
  end

  reg [35:0] capture_sample;
  reg capture_clipped;
  reg capture_enable;

  always @(posedge clk) begin
    capture_sample <= shaped;
    capture_clipped <= clipped_i | clipped_q;
    capture_enable <= shaped_enable;
  end

  assign pd_word = {1'b1, capture_enable, capture_clipped, capture_sample};

endmodule
