module table_memory (
  input core_clk,
  input ring_clk,
  input scan_en,
  input read_enable,
  input [6:0] read_address,
  input read_bank,
  output reg [31:0] gain,
  output reg [31:0] cross_gain,
  input write_enable,
  input [6:0] write_address,
  input [31:0] write_data,
  input write_bank
);

  // bank 0 in bits 31:0, bank 1 in bits 63:32
  wire [63:0] write_mask = {{32{write_bank}}, {32{~write_bank}}};
  wire [63:0] read_data;

  fakeregfile_128x64 u_ram (
    .rclk(core_clk),
    .wclk(ring_clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in({write_data, write_data}),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

  wire gated_clk;

  clock_gate u_gate (
    .clk(core_clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // output register, active half only, with a second copy for the cross
  // products of the tap's multiplier, and keep stops synthesis from merging
  // the two
  (* keep *)
  always @(posedge gated_clk) begin
    gain <= read_bank ? read_data[63:32] : read_data[31:0];
  end

  (* keep *)
  always @(posedge gated_clk) begin
    cross_gain <= read_bank ? read_data[63:32] : read_data[31:0];
  end

endmodule
