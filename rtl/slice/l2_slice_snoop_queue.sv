// Snoop responses, from the compare stage and from write-back acknowledgements

module l2_slice_snoop_queue #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       first_valid,
  input  logic [3:0] first_id,
  input  logic       first_hit,
  input  logic       first_dirty,
  input  logic       second_valid,
  input  logic [3:0] second_id,
  input  logic       second_hit,
  input  logic       second_dirty,
  input  logic       ready,
  output logic       valid,
  output logic [3:0] id,
  output logic       hit,
  output logic       dirty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [5:0]         entry [DEPTH];
  logic [5:0]         entry_next [DEPTH];
  logic [DEPTH-1:0]   occupied;
  logic [COUNT_W-1:0] count_next;
  logic               pop;

  assign pop = occupied[0] & ready;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(occupied[i]);
    end
  end

  // shift, then append in order
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = (pop && i < DEPTH - 1) ? entry[(i + 1) % DEPTH] : entry[i];
    end
    count_next = pop ? count - 1'b1 : count;
    if (first_valid && count_next < COUNT_W'(DEPTH)) begin
      entry_next[count_next[$clog2(DEPTH)-1:0]] = {first_id, first_hit, first_dirty};
      count_next = count_next + 1'b1;
    end
    if (second_valid && count_next < COUNT_W'(DEPTH)) begin
      entry_next[count_next[$clog2(DEPTH)-1:0]] = {second_id, second_hit, second_dirty};
      count_next = count_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        occupied[i] <= COUNT_W'(i) < count_next;
      end
    end
  end

  assign valid = occupied[0];
  assign {id, hit, dirty} = entry[0];

endmodule
