// SEC-DED encoder for a 64-bit word

module l2_data_ecc_enc
  import l2_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar i = 0; i < DATA_CHECK_W; i++) begin : g_check
    assign check[i] = ^(data & data_ecc_row(i));
  end

endmodule
