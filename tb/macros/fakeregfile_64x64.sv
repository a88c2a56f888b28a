// Model of the 64x64 state register file with a bit-masked write port

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  l2_macro_array #(
    .ROWS (64),
    .BITS (64)
  ) u_array (
    .rclk  (rclk),
    .ren   (ren_in),
    .raddr (raddr_in),
    .rdata (rdata_out),
    .wclk  (wclk),
    .wen   (wen_in),
    .waddr (waddr_in),
    .wmask (wmask_in),
    .wdata (wdata_in)
  );

endmodule
