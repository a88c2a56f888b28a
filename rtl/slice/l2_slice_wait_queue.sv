// Reads and snoops that wait for a line buffer, oldest first

module l2_slice_wait_queue #(
  parameter int LINE_BUFFERS = 4,
  parameter int DEPTH        = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic                        push_snoop,
  input  logic [5:0]                  push_id,
  input  logic [30:0]                 push_line,
  input  logic                        push_inv,
  input  logic                        push_any,
  input  logic [2:0]                  push_buffer,
  input  logic                        push_front,
  input  logic                        remove,
  input  logic [$clog2(DEPTH)-1:0]    remove_index,
  input  logic [LINE_BUFFERS-1:0]     buffer_busy,
  input  logic [31*LINE_BUFFERS-1:0]  buffer_line,
  input  logic                        fill_buffer_free,
  input  logic                        any_buffer_free,
  input  logic [30:0]                 probe_line,
  output logic                        probe_hit,
  input  logic [30:0]                 behind_line,
  output logic                        behind_hit,
  output logic                        pick_valid,
  output logic [$clog2(DEPTH)-1:0]    pick_index,
  output logic                        pick_snoop,
  output logic [5:0]                  pick_id,
  output logic [30:0]                 pick_line,
  output logic                        pick_inv,
  output logic [$clog2(DEPTH+1)-1:0]  count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int INDEX_W = $clog2(DEPTH);

  // entry: {snoop, id, line, inv, any, buffer}
  logic [42:0]        entry [DEPTH];
  logic [42:0]        entry_next [DEPTH];
  logic [42:0]        entry_base [DEPTH];
  logic [DEPTH-1:0]   older_base;
  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   eligible;
  logic [DEPTH-1:0]   released;
  logic [DEPTH-1:0]   released_q;
  logic [DEPTH-1:0]   released_next;
  logic [DEPTH-1:0]   older_q;
  logic [DEPTH-1:0]   older_next;
  logic [COUNT_W-1:0] count_next;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(occupied[i]);
    end
  end

  // An entry may go when its buffer no longer holds its line and no older
  // entry waits for the same line, so requests to one line keep their order.
  // Both conditions are registered to keep them off the issue path, so an entry
  // can go one cycle late; one that goes too early only waits again at compare.
  always_comb begin
    logic [30:0] line;
    logic [2:0]  buffer;
    for (int i = 0; i < DEPTH; i++) begin
      line   = entry[i][35:5];
      buffer = entry[i][2:0];
      if (entry[i][3]) begin
        released[i] = entry[i][42] ? any_buffer_free : fill_buffer_free;
      end
      else begin
        released[i] = 1'b1;
        for (int b = 0; b < LINE_BUFFERS; b++) begin
          if (buffer == 3'(b) && buffer_busy[b] && buffer_line[31 * b +: 31] == line) begin
            released[i] = 1'b0;
          end
        end
      end
      eligible[i] = occupied[i] & released_q[i] & ~older_q[i];
    end
  end

  // lines that a read or snoop waits for
  always_comb begin
    probe_hit  = 1'b0;
    behind_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (occupied[i] && entry[i][35:5] == probe_line) begin
        probe_hit = 1'b1;
      end
      if (occupied[i] && entry[i][35:5] == behind_line) begin
        behind_hit = 1'b1;
      end
    end
  end

  always_comb begin
    pick_valid = |eligible;
    pick_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick_index = INDEX_W'(i);
      end
    end
  end

  assign pick_snoop = entry[pick_index][42];
  assign pick_id    = entry[pick_index][41:36];
  assign pick_line  = entry[pick_index][35:5];
  assign pick_inv   = entry[pick_index][4];

  // remove one entry, close the gap, then append
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (remove && i >= int'(remove_index) && i < DEPTH - 1) begin
        entry_base[i]    = entry[(i + 1) % DEPTH];
        released_next[i] = released[(i + 1) % DEPTH];
      end
      else begin
        entry_base[i]    = entry[i];
        released_next[i] = released[i];
      end
      entry_next[i] = entry_base[i];
    end
    count_next = remove ? count - 1'b1 : count;
    // An entry that was issued again and must wait again goes back to the front, since
    // it was older than every entry of its line still waiting.
    if (push && push_front && count_next < COUNT_W'(DEPTH)) begin
      for (int i = DEPTH - 1; i > 0; i--) begin
        entry_next[i]    = entry_base[(i + DEPTH - 1) % DEPTH];
        released_next[i] = released_next[(i + DEPTH - 1) % DEPTH];
      end
      entry_next[0]    = {push_snoop, push_id, push_line, push_inv, push_any, push_buffer};
      released_next[0] = 1'b0;
      count_next       = count_next + 1'b1;
    end
    else if (push && count_next < COUNT_W'(DEPTH)) begin
      entry_next[count_next[INDEX_W-1:0]]    = {push_snoop, push_id, push_line, push_inv, push_any, push_buffer};
      released_next[count_next[INDEX_W-1:0]] = 1'b0;
      count_next = count_next + 1'b1;
    end
  end

  // The compare of a pushed line runs beside the compare stage's decision to push.
  always_comb begin
    logic [COUNT_W-1:0] kept;
    logic               push_older;
    kept       = remove ? count - 1'b1 : count;
    push_older = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      older_base[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (entry_base[j][35:5] == entry_base[i][35:5]) begin
          older_base[i] = 1'b1;
        end
      end
      if (COUNT_W'(i) < kept && entry_base[i][35:5] == push_line) begin
        push_older = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_front) begin
        older_next[i] = 1'b0;
        if (i > 0) begin
          older_next[i] = older_base[(i + DEPTH - 1) % DEPTH] || entry_base[(i + DEPTH - 1) % DEPTH][35:5] == push_line;
        end
      end
      else begin
        older_next[i] = (push && COUNT_W'(i) == kept) ? push_older : older_base[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
    released_q <= released_next;
    older_q    <= older_next;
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

endmodule
