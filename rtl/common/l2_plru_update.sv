// Pseudo-LRU update: the given way becomes most recently used

// Each node on the way's path is pointed at the other side, with the tree
// layout of l2_plru_victim.
module l2_plru_update (
  input  logic [6:0] bits,
  input  logic [2:0] way,
  output logic [6:0] next
);

  always_comb begin
    next                       = bits;
    next[0]                    = ~way[2];
    next[1 + way[2]]           = ~way[1];
    next[3 + {way[2], way[1]}] = ~way[0];
  end

endmodule
