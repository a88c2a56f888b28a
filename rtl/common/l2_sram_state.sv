// 64x64 register file with one read and one masked write port, held off during scan shift

module l2_sram_state (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  logic read_enable;
  logic write_enable;

  assign read_enable  = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  // a set mask bit writes that bit
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
