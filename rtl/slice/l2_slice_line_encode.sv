// Check bits of a whole line, with poisoned words marked

module l2_slice_line_encode
  import l2_pkg::*;
(
  input  logic [511:0] line,
  input  logic [7:0]   poison,
  output logic [63:0]  check
);

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic [7:0] word_check;

    l2_data_ecc_enc u_encode (
      .data  (line[DATA_W * i +: DATA_W]),
      .check (word_check)
    );

    assign check[DATA_CHECK_W * i +: DATA_CHECK_W] = poison[i] ? word_check ^ POISON_FLIP : word_check;
  end

endmodule
