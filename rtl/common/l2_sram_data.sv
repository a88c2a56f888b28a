// 256x128 single-port SRAM macro, held off during scan shift

module l2_sram_data (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic enable;

  assign enable = en & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
