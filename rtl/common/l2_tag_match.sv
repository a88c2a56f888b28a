// Tag hit within one bit of the expected codeword

module l2_tag_match (
  input  logic [31:0] stored,
  input  logic [31:0] expected,
  output logic        match
);

  // Reduce the difference in a balanced tree of (any, several) pairs, five
  // levels deep, where a population count or a decrement would be a chain.
  function automatic logic several_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] several;
    any     = bits;
    several = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        several[k] = several[2 * k] | several[2 * k + 1] | (any[2 * k] & any[2 * k + 1]);
        any[k]     = any[2 * k] | any[2 * k + 1];
      end
    end
    return several[0];
  endfunction

  assign match = ~several_set(stored ^ expected);

endmodule
