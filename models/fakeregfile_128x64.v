module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input ren_in,
  input wen_in,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // write through the bit mask on the ring side
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read in the same instant as a write of that word returns the old word.
  // The unwritten half is then exact, and the written bits, which the macro
  // leaves undefined, keep their old value.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
