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
  logic [7:0]  check_flip;
  logic        check_error;

  // syndrome
  for (genvar i = 0; i < DATA_CHECK_W; i++) begin : g_syndrome
    assign syndrome[i] = ^(data & data_ecc_row(i)) ^ check[i];
  end

  // error position
  for (genvar j = 0; j < DATA_W; j++) begin : g_flip
    assign flip[j] = syndrome == data_ecc_column(j);
  end

  // error in a check bit
  for (genvar k = 0; k < DATA_CHECK_W; k++) begin : g_check_flip
    assign check_flip[k] = syndrome == (8'd1 << k);
  end

  assign check_error = |check_flip;

  // An odd syndrome that matches no column is three or more flips, so it is
  // reported as uncorrectable together with the even ones. A poisoned word
  // has syndrome POISON_FLIP and lands here as well.
  assign fixed  = data ^ flip;
  assign single = |flip | check_error;
  assign double = |syndrome & ~single;

endmodule
