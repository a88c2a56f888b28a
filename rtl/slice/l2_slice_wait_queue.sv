// Reads and snoops that wait for a line buffer, oldest first
//
// An entry stays in place while it is issued again, so it keeps its age, and it
// is either updated to wait again or marked gone by its compare. A gone entry is
// taken out on the next edge, and a new entry is written into the free slot after
// the last one on every edge and only counted when it is pushed. So the compare
// stage's late decisions drive a few flags and never the wide entry muxes. A snoop
// that joins behind younger entries of its line marks them, and they wait for it.

module l2_slice_wait_queue #(
  parameter int LINE_BUFFERS = 2,
  parameter int DEPTH        = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic                        push_before,
  input  logic                        push_snoop,
  input  logic [5:0]                  push_id,
  input  logic [30:0]                 push_line,
  input  logic                        push_inv,
  input  logic                        push_any,
  input  logic [2:0]                  push_buffer,
  input  logic                        issue,
  input  logic [$clog2(DEPTH)-1:0]    issue_index,
  input  logic                        again_wait,
  input  logic                        again_done,
  output logic                        again_behind,
  input  logic                        snoop_accept,
  input  logic [LINE_BUFFERS-1:0]     buffer_busy,
  input  logic [31*LINE_BUFFERS-1:0]  buffer_line,
  input  logic                        fill_buffer_free,
  input  logic                        any_buffer_free,
  input  logic [30:0]                 probe_line,
  output logic                        probe_hit,
  input  logic [30:0]                 behind_line,
  output logic                        behind_hit,
  output logic                        behind_older_hit,
  output logic                        pick_valid,
  output logic [$clog2(DEPTH)-1:0]    pick_index,
  output logic                        pick_snoop,
  output logic [5:0]                  pick_id,
  output logic [30:0]                 pick_line,
  output logic                        pick_inv,
  output logic                        pick_before,
  input  logic [63:0]                 under_test,
  output logic                        pick_forced,
  output logic [$clog2(DEPTH+1)-1:0]  count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int INDEX_W = $clog2(DEPTH);

  // Entry: {before, snoop, id, line, inv, any, buffer}. Before means that the entry
  // was accepted ahead of the snoop in the snoop accept register.
  logic [43:0]        entry [DEPTH];
  logic [43:0]        entry_next [DEPTH];
  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   occupied_next;
  logic [DEPTH-1:0]   issued;
  logic [DEPTH-1:0]   issued_next;
  logic [DEPTH-1:0]   gone;
  logic [DEPTH-1:0]   gone_next;
  logic [DEPTH-1:0]   released;
  logic [DEPTH-1:0]   released_q;
  logic [DEPTH-1:0]   released_next;
  logic [DEPTH-1:0]   older_q;
  logic [DEPTH-1:0]   older_next;
  logic [DEPTH-1:0]   behind;
  logic [DEPTH-1:0]   behind_next;
  logic [DEPTH-1:0]   behind_moved;
  logic [DEPTH-1:0]   marked_moved;
  logic [DEPTH-1:0]   push_match;
  logic [DEPTH-1:0]   eligible;
  logic [DEPTH-1:0]   in_flight;
  logic               shift;
  logic [INDEX_W-1:0] shift_index;
  logic [COUNT_W-1:0] kept;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(occupied[i]);
    end
  end

  // the gone entry, taken out on this edge
  always_comb begin
    shift       = |gone;
    shift_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (gone[i]) begin
        shift_index = INDEX_W'(i);
      end
    end
  end

  assign kept      = shift ? count - 1'b1 : count;
  assign in_flight = issued & ~gone;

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
      eligible[i] = occupied[i] & ~issued[i] & ~gone[i] & released_q[i] & ~older_q[i] & ~behind[i];
    end
  end

  // oldest eligible entry, selected one-hot
  always_comb begin
    logic [43:0]      picked;
    logic [DEPTH-1:0] first;
    pick_valid  = |eligible;
    pick_index  = '0;
    picked      = '0;
    pick_forced = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick_index = INDEX_W'(i);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = eligible[i];
      for (int j = 0; j < i; j++) begin
        if (eligible[j]) begin
          first[i] = 1'b0;
        end
      end
      if (first[i]) begin
        picked      = picked | entry[i];
        pick_forced = pick_forced | under_test[entry[i][10:5]];
      end
    end
    {pick_before, pick_snoop, pick_id, pick_line, pick_inv} = picked[43:4];
  end

  // lines that a read or snoop waits for
  always_comb begin
    probe_hit        = 1'b0;
    behind_hit       = 1'b0;
    behind_older_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      push_match[i] = occupied[i] && entry[i][35:5] == push_line;
      if (occupied[i] && entry[i][35:5] == probe_line) begin
        probe_hit = 1'b1;
      end
      if (occupied[i] && entry[i][35:5] == behind_line) begin
        behind_hit       = 1'b1;
        behind_older_hit = behind_older_hit || entry[i][43];
      end
    end
  end

  // An entry marked behind a snoop is younger than that snoop, which sits further
  // back in the queue. The mark is cleared when a snoop of the line behind the entry
  // leaves, and no other snoop of the line can leave before that one.
  logic [DEPTH-1:0] behind_kept;
  logic [DEPTH-1:0] marked;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind_kept[i] = behind[i];
      if (shift && entry[shift_index][42] && i < int'(shift_index)
          && entry[i][35:5] == entry[shift_index][35:5]) begin
        behind_kept[i] = 1'b0;
      end
      // every entry without the before bit was accepted after the snoop pushed now
      marked[i] = push && push_snoop && push_match[i] && !entry[i][43];
    end
  end

  assign again_behind = |(in_flight & behind);

  // close the gap of the gone entry, then write the free slot after the last one
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift && i >= int'(shift_index) && i < DEPTH - 1) begin
        entry_next[i]    = entry[(i + 1) % DEPTH];
        occupied_next[i] = occupied[(i + 1) % DEPTH];
        issued_next[i]   = issued[(i + 1) % DEPTH];
        released_next[i] = released[(i + 1) % DEPTH];
        behind_moved[i]  = behind_kept[(i + 1) % DEPTH];
        marked_moved[i]  = marked[(i + 1) % DEPTH];
        gone_next[i]     = 1'b0;
      end
      else if (shift && i == DEPTH - 1) begin
        entry_next[i]    = entry[i];
        occupied_next[i] = 1'b0;
        issued_next[i]   = 1'b0;
        released_next[i] = 1'b0;
        behind_moved[i]  = 1'b0;
        marked_moved[i]  = 1'b0;
        gone_next[i]     = 1'b0;
      end
      else begin
        entry_next[i]    = entry[i];
        occupied_next[i] = occupied[i];
        issued_next[i]   = issued[i];
        released_next[i] = released[i];
        behind_moved[i]  = behind_kept[i];
        marked_moved[i]  = marked[i];
        gone_next[i]     = 1'b0;
      end
    end

    // issue marks the entry, which moves down with the gap
    if (issue) begin
      if (shift && issue_index > shift_index) begin
        issued_next[issue_index - 1'b1] = 1'b1;
      end
      else begin
        issued_next[issue_index] = 1'b1;
      end
    end

    // the compare of the entry in flight
    for (int i = 0; i < DEPTH; i++) begin
      if (in_flight[i]) begin
        if (shift && i > int'(shift_index)) begin
          if (again_wait) begin
            issued_next[i - 1]       = 1'b0;
            released_next[i - 1]     = 1'b0;
            entry_next[i - 1][3:0]   = {push_any, push_buffer};
          end
          if (again_done) begin
            gone_next[i - 1] = 1'b1;
          end
        end
        else begin
          if (again_wait) begin
            issued_next[i]       = 1'b0;
            released_next[i]     = 1'b0;
            entry_next[i][3:0]   = {push_any, push_buffer};
          end
          if (again_done) begin
            gone_next[i] = 1'b1;
          end
        end
      end
    end

    if (kept < COUNT_W'(DEPTH)) begin
      entry_next[kept[INDEX_W-1:0]]    = {push_before, push_snoop, push_id, push_line, push_inv, push_any, push_buffer};
      occupied_next[kept[INDEX_W-1:0]] = push;
      issued_next[kept[INDEX_W-1:0]]   = 1'b0;
      released_next[kept[INDEX_W-1:0]] = 1'b0;
      behind_moved[kept[INDEX_W-1:0]]  = 1'b0;
      marked_moved[kept[INDEX_W-1:0]]  = 1'b0;
    end
  end

  assign behind_next = behind_moved | marked_moved;

  // An entry is blocked by any older entry of its line, in flight or gone included.
  // An entry marked behind is younger than every snoop of its line further back.
  // The marks made on this edge are left out to keep the push off this path. They
  // only concern the snoop pushed now, which is not released before the next edge.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      older_next[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (entry_next[j][35:5] == entry_next[i][35:5] && !(behind_moved[j] && entry_next[i][42])) begin
          older_next[i] = 1'b1;
        end
      end
    end
  end

  // every entry is older than a snoop accepted now
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i]     <= entry_next[i];
      entry[i][43] <= entry_next[i][43] || snoop_accept;
    end
    released_q <= released_next;
    older_q    <= older_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      issued   <= '0;
      gone     <= '0;
      behind   <= '0;
    end
    else begin
      occupied <= occupied_next;
      issued   <= issued_next;
      gone     <= gone_next;
      behind   <= behind_next;
    end
  end

endmodule
