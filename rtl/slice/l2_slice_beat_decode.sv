// SEC-DED correction of one 256-bit beat, or a raw beat from a line buffer

module l2_slice_beat_decode
  import l2_pkg::*;
(
  input  logic [255:0] data,
  input  logic [31:0]  check,
  input  logic         raw,
  input  logic [3:0]   poison,
  output logic [255:0] fixed,
  output logic         single,
  output logic [3:0]   double
);

  logic [255:0] corrected;
  logic [3:0]   word_single;
  logic [3:0]   word_double;

  for (genvar i = 0; i < 4; i++) begin : g_word
    l2_data_ecc_dec u_decode (
      .data   (data[DATA_W * i +: DATA_W]),
      .check  (check[DATA_CHECK_W * i +: DATA_CHECK_W]),
      .fixed  (corrected[DATA_W * i +: DATA_W]),
      .single (word_single[i]),
      .double (word_double[i])
    );
  end

  assign fixed  = raw ? data : corrected;
  assign single = raw ? 1'b0 : |word_single;
  assign double = raw ? poison : word_double;

endmodule
