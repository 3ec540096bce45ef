// Behavioural model of the two-port fakeregfile_128x64 macro with bit write mask.
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:127];
  reg [63:0] rdata_out;

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
