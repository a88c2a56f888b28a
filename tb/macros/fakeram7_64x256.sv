// Model of the 64x256 tag macro with plain whole-row writes

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic read_enable;
  logic write_enable;

  assign read_enable  = ce_in & ~we_in;
  assign write_enable = ce_in & we_in;

  l2_macro_array #(
    .ROWS (64),
    .BITS (256)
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
