// SEC-DED decoder for a 64-bit word and its 8 check bits

module l2_data_ecc_dec
  import l2_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] fixed,
  output logic        single,
  output logic        double
);

  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_error;

  // syndrome
  for (genvar i = 0; i < DATA_CHECK_W; i++) begin : g_syndrome
    assign syndrome[i] = ^(data & data_ecc_row(i)) ^ check[i];
  end

  // error position
  for (genvar j = 0; j < DATA_W; j++) begin : g_flip
    assign flip[j] = syndrome == data_ecc_column(j);
  end

  assign check_error = $onehot(syndrome);

  // An odd syndrome that matches no column is three or more flips, so it is
  // reported as uncorrectable together with the even ones. A poisoned word
  // has syndrome POISON_FLIP and lands here as well.
  assign fixed  = data ^ flip;
  assign single = |flip | check_error;
  assign double = |syndrome & ~single;

endmodule
