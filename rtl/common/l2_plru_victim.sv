// Pseudo-LRU victim among the allowed ways

// Tree bits: bits[0] splits ways 0-3 from 4-7, bits[1] and bits[2] split
// each of those halves into pairs, and bits[6:3] split the pairs (0,1),
// (2,3), (4,5) and (6,7). A bit points to the side that holds the least
// recently used ways, 0 for the lower half.
// Where that side has no allowed way, the walk takes the other side.
module l2_plru_victim (
  input  logic [6:0] bits,
  input  logic [7:0] allowed,
  output logic [2:0] way,
  output logic       any
);

  logic [1:0] quad_allowed;
  logic [3:0] pair_allowed;
  logic       upper_quad;
  logic       upper_pair;
  logic       upper_way;

  // allowed ways per subtree
  for (genvar q = 0; q < 2; q++) begin : g_quad
    assign quad_allowed[q] = |allowed[4 * q +: 4];
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_allowed[p] = |allowed[2 * p +: 2];
  end

  assign any = |quad_allowed;

  // walk from the root
  assign upper_quad = (bits[0] & quad_allowed[1]) | ~quad_allowed[0];
  assign upper_pair = (bits[1 + upper_quad] & pair_allowed[{upper_quad, 1'b1}]) | ~pair_allowed[{upper_quad, 1'b0}];
  assign upper_way  = (bits[3 + {upper_quad, upper_pair}] & allowed[{upper_quad, upper_pair, 1'b1}]) | ~allowed[{upper_quad, upper_pair, 1'b0}];
  assign way        = {upper_quad, upper_pair, upper_way};

endmodule
