// Model of the 256x64 check macro with plain whole-row writes

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic read_enable;
  logic write_enable;

  assign read_enable  = ce_in & ~we_in;
  assign write_enable = ce_in & we_in;

  l2_macro_array #(
    .ROWS (256),
    .BITS (64)
  ) u_array (
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (addr_in),
    .rdata (rd_out),
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (addr_in),
    .wmask ('1),
    .wdata (wd_in)
  );

endmodule
