// SEC-DED syndromes of the four words of a 256-bit beat, zero for a raw beat

module l2_slice_beat_syndrome
  import l2_pkg::*;
(
  input  logic [255:0] data,
  input  logic [31:0]  check,
  input  logic         raw,
  output logic [31:0]  syndrome
);

  for (genvar w = 0; w < 4; w++) begin : g_word
    for (genvar i = 0; i < DATA_CHECK_W; i++) begin : g_bit
      assign syndrome[DATA_CHECK_W * w + i] = !raw && (^(data[DATA_W * w +: DATA_W] & data_ecc_row(i))
                                                       ^ check[DATA_CHECK_W * w + i]);
    end
  end

endmodule
