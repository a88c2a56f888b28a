// SEC-DED decoder for a 32-bit tag codeword

module l2_tag_ecc_dec
  import l2_pkg::*;
(
  input  logic [31:0] code,
  output logic [24:0] tag,
  output logic [31:0] fixed,
  output logic        single,
  output logic        double
);

  logic [6:0]  syndrome;
  logic [31:0] flip;

  // syndrome
  for (genvar i = 0; i < TAG_CHECK_W; i++) begin : g_syndrome
    assign syndrome[i] = ^(code[24:0] & tag_ecc_row(i)) ^ code[25 + i];
  end

  // error position
  for (genvar j = 0; j < 25; j++) begin : g_tag_flip
    assign flip[j] = syndrome == tag_ecc_column(j);
  end

  for (genvar i = 0; i < TAG_CHECK_W; i++) begin : g_check_flip
    assign flip[25 + i] = syndrome == 7'(1 << i);
  end

  // An odd syndrome that matches no column is three or more flips, so it is
  // reported as uncorrectable together with the even ones.
  assign fixed  = code ^ flip;
  assign tag    = fixed[24:0];
  assign single = |flip;
  assign double = |syndrome & ~single;

endmodule
