// Error events of one slice: up to four in a cycle, one out a cycle, newer ones lost when full

module l2_slice_event_queue
  import l2_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [47:0] in_event,
  output logic        out_valid,
  output logic [2:0]  out_kind,
  output logic [2:0]  out_way,
  output logic [5:0]  out_set
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [11:0]        entry [DEPTH];
  logic [11:0]        entry_next [DEPTH];
  logic [DEPTH-1:0]   occupied;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(occupied[i]);
    end
  end

  // the head is presented for one cycle and leaves
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = (occupied[0] && i < DEPTH - 1) ? entry[(i + 1) % DEPTH] : entry[i];
    end
    count_next = occupied[0] ? count - 1'b1 : count;
    for (int k = 0; k < 4; k++) begin
      if (in_valid[k] && count_next < COUNT_W'(DEPTH)) begin
        entry_next[count_next[$clog2(DEPTH)-1:0]] = in_event[12 * k +: 12];
        count_next = count_next + 1'b1;
      end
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

  assign out_valid = occupied[0];
  assign {out_kind, out_way, out_set} = entry[0];

endmodule
