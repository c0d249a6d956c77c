module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // a read of the word being written returns unknown data
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? {64{1'bx}} : mem[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
