// Correction of one 256-bit beat from its registered syndromes
//
// The syndromes are computed one edge earlier, and a raw beat from a line buffer
// comes with zero syndromes, so a word only passes one flip and one XOR here.
// Poison marks of a raw beat are reported as uncorrectable words.

module l2_slice_beat_decode
  import l2_pkg::*;
(
  input  logic [255:0] data,
  input  logic [31:0]  syndrome,
  input  logic [3:0]   poison,
  output logic [255:0] fixed,
  output logic         single,
  output logic [3:0]   double
);

  logic [255:0] flip;
  logic [3:0]   word_single;

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [7:0] word_syndrome;
    logic [7:0] check_flip;

    assign word_syndrome = syndrome[DATA_CHECK_W * w +: DATA_CHECK_W];

    for (genvar j = 0; j < DATA_W; j++) begin : g_flip
      assign flip[DATA_W * w + j] = word_syndrome == data_ecc_column(j);
    end

    for (genvar k = 0; k < DATA_CHECK_W; k++) begin : g_check_flip
      assign check_flip[k] = word_syndrome == (8'd1 << k);
    end

    // three or more flips match no column and count as uncorrectable
    assign word_single[w] = |flip[DATA_W * w +: DATA_W] || |check_flip;
    assign double[w]      = (|word_syndrome && !word_single[w]) || poison[w];
  end

  assign fixed  = data ^ flip;
  assign single = |word_single;

endmodule
