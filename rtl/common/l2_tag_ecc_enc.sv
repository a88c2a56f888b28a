// SEC-DED encoder for a 25-bit tag

module l2_tag_ecc_enc
  import l2_pkg::*;
(
  input  logic [24:0] tag,
  output logic [31:0] code
);

  logic [6:0] check;

  for (genvar i = 0; i < TAG_CHECK_W; i++) begin : g_check
    assign check[i] = ^(tag & tag_ecc_row(i));
  end

  assign code = {check, tag};

endmodule
