// Request spine: from the port in the middle of the north band to the slices

// The port registers each accepted item beside the pins, and a cycle later the item
// loads into the delivery stage of its half, a quarter of the row out from the middle.
// Each stage has ENTRIES entries that each offer their item to its own slice, so an item
// whose slice is not ready waits in its entry while the other entries serve the rest,
// and items for one slice leave in the order they arrived. The port keeps a count of
// free entries in each half, taken when an item leaves the port register and returned
// by the stages a cycle after an entry empties, so that in_ready comes from flops beside
// the port. The request and snoop spines keep each slice's items in port order by
// comparing counts of accepted and delivered items.
module l2_req_spine #(
  parameter int WIDTH           = 8,
  parameter bit AFTER_SAME_EDGE = 1'b0,
  parameter int ENTRIES         = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,

  // port
  input  logic               in_valid,
  input  logic [2:0]         in_slice,
  input  logic [WIDTH-1:0]   in_data,
  output logic               in_ready,

  // slices
  output logic [7:0]         slice_valid,
  output logic [8*WIDTH-1:0] slice_data,
  input  logic [7:0]         slice_ready,

  // order against the other spine
  output logic [7:0]         accepting,
  output logic [23:0]        accepted,
  output logic [7:0]         delivering,
  output logic [23:0]        delivered,
  input  logic [7:0]         other_accepting,
  input  logic [23:0]        other_accepted,
  input  logic [7:0]         other_delivering,
  input  logic [23:0]        other_delivered
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);

  // Simulation only: the assertions below judge this spine once its reset has acted.
  // From power-up its registers hold any value until the first edge with rst_n low,
  // and rst_n comes from the reset synchronizer, which also starts at any value. The
  // flag has no load but the assertions, so synthesis keeps nothing of it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  logic [1:0] room_one;
  logic [1:0] room_two;
  logic       ready_idle;
  logic       ready_west;
  logic       ready_east;
  logic       accept;

  // Ready is kept for each case of the port register (empty, or holding an item for
  // the west or east half), from the counts as they will be after this edge, so that
  // in_ready is one multiplexer after flops. The enable comes from the scheduler.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_idle <= 1'b0;
      ready_west <= 1'b0;
      ready_east <= 1'b0;
    end
    else begin
      ready_idle <= enable && room_one[0] && room_one[1];
      ready_west <= enable && room_two[0] && room_one[1];
      ready_east <= enable && room_one[0] && room_two[1];
    end
  end

  // Port register. The pins feed nothing else: every input path carries hold
  // buffers for its 0 ps minimum delay, which leave no room at SS for counter
  // logic in the same cycle. Counts and tags are taken from this register.
  logic             port_valid;
  logic             port_clk;
  logic [2:0]       port_slice;
  logic [2:0]       port_tag;
  logic [WIDTH-1:0] port_data;

  // The port register's valid and half are kept twice. One copy drives only in_ready,
  // so that the ready output does not wait on the other copy's fanout into the stages.
  logic ready_valid;
  logic ready_half;

  assign in_ready = !ready_valid ? ready_idle : ready_half ? ready_east : ready_west;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      ready_valid <= 1'b0;
    end
    else begin
      port_valid  <= accept;
      ready_valid <= accept;
    end
  end

  l2_clock_gate u_port_gate (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_slice <= in_slice;
    ready_half <= in_slice[2];
    port_data  <= in_data;
  end

  // An item may reach its slice once every item of the other spine that the port
  // accepted before it has been delivered. The tag is that count, modulo 8, which
  // holds because at most ENTRIES + 1 items of a slice are in flight on a spine.
  // Both spines count an item while it is in the port register, so the counts keep
  // the order of acceptance. With AFTER_SAME_EDGE set, an item of the other spine
  // accepted on the same edge counts as earlier.
  assign port_tag = other_accepted[3*port_slice +: 3] + (AFTER_SAME_EDGE ? {2'd0, other_accepting[port_slice]} : 3'd0);

  for (genvar slice = 0; slice < 8; slice++) begin : g_count
    logic [2:0] accepted_q;
    logic [2:0] delivered_q;

    assign accepting[slice]        = port_valid && port_slice == 3'(slice);
    assign delivering[slice]       = slice_valid[slice] && slice_ready[slice];
    assign accepted[3*slice +: 3]  = accepted_q;
    assign delivered[3*slice +: 3] = delivered_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_q  <= 3'd0;
        delivered_q <= 3'd0;
      end
      else begin
        accepted_q  <= accepted_q + {2'd0, accepting[slice]};
        delivered_q <= delivered_q + {2'd0, delivering[slice]};
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [ENTRIES-1:0]              entry_valid;
    logic [ENTRIES-1:0]              entry_free;
    logic [ENTRIES-1:0]              entry_take;
    logic [ENTRIES-1:0]              entry_load;
    logic [ENTRIES-1:0][1:0]         entry_slice;
    logic [ENTRIES-1:0][WIDTH-1:0]   entry_data;
    logic [ENTRIES-1:0][3:0]         entry_offer;
    logic [ENTRIES-1:0]              entry_waiting;
    logic [ENTRIES-1:0][ENTRIES-1:0] older;
    logic [3:0][ENTRIES-1:0]         source;
    logic                            load;

    // The offers are registered from the next state, so a slice's valid comes from a flop.
    logic [ENTRIES-1:0]              valid_next;
    logic [ENTRIES-1:0][1:0]         slice_next;
    logic [ENTRIES-1:0][2:0]         tag_next;
    logic [ENTRIES-1:0][ENTRIES-1:0] older_next;
    logic [ENTRIES-1:0]              waiting_next;
    logic [ENTRIES-1:0]              offer_next;

    logic [COUNT_W-1:0] free_count;
    logic [COUNT_W-1:0] free_next;
    logic [COUNT_W-1:0] released;
    logic [COUNT_W-1:0] taken;

    assign load = port_valid && port_slice[2] == half[0];

    // An item in the port register holds an entry that the count does not show yet,
    // so the port takes an item for a half whose last free entry it holds only when
    // the count has two.
    assign free_next      = free_count - COUNT_W'(load) + released;
    assign room_one[half] = free_next != '0;
    assign room_two[half] = free_next > COUNT_W'(1);

    // Free entries, counted beside the port. An entry that empties is reported from
    // the stage a cycle later, so a count never exceeds the entries really free.
    always_comb begin
      taken = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        taken = taken + COUNT_W'(entry_take[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count <= COUNT_W'(ENTRIES);
        released   <= '0;
      end
      else begin
        free_count <= free_next;
        released   <= taken;
      end
    end

    // A new item goes to the lowest free entry.
    assign entry_free = ~entry_valid;
    assign entry_load = {ENTRIES{load}} & entry_free & (~entry_free + ENTRIES'(1));

    // Age of each pair of entries: older[i][j] is set when entry i was loaded before
    // entry j. Only pairs of valid entries are ever read.
    for (genvar first = 0; first < ENTRIES; first++) begin : g_row
      for (genvar second = 0; second < ENTRIES; second++) begin : g_column
        if (first < second) begin : g_pair
          logic older_q;

          assign older[first][second]      = older_q;
          assign older_next[first][second] = entry_load[second] || (older_q && !entry_load[first]);

          always_ff @(posedge clk) begin
            if (!rst_n) begin
              older_q <= 1'b0;
            end
            else begin
              older_q <= older_next[first][second];
            end
          end
        end
        else if (first > second) begin : g_mirror
          assign older[first][second]      = !older[second][first];
          assign older_next[first][second] = !older_next[second][first];
        end
        else begin : g_self
          assign older[first][second]      = 1'b0;
          assign older_next[first][second] = 1'b0;
        end
      end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic [2:0]         slice_index;
      logic [2:0]         other_count;
      logic [ENTRIES-1:0] ahead_next;
      logic [ENTRIES-1:0] ahead;
      logic               valid_q;
      logic               entry_clk;
      logic [1:0]         slice_q;
      logic [2:0]         tag_q;
      logic [WIDTH-1:0]   data_q;

      assign entry_valid[entry] = valid_q;
      assign entry_slice[entry] = slice_q;
      assign entry_data[entry]  = data_q;
      assign entry_take[entry]  = |(entry_offer[entry] & slice_ready[4*half +: 4]);

      assign valid_next[entry] = entry_load[entry] || (valid_q && !entry_take[entry]);
      assign slice_next[entry] = entry_load[entry] ? port_slice[1:0] : slice_q;
      assign tag_next[entry]   = entry_load[entry] ? port_tag : tag_q;

      // An entry waits while an older entry holds an item for the same slice.
      for (genvar other = 0; other < ENTRIES; other++) begin : g_ahead
        assign ahead_next[other] = valid_next[other] && slice_next[other] == slice_next[entry] && older_next[other][entry];
        assign ahead[other]      = entry_valid[other] && entry_slice[other] == slice_q && older[other][entry];
      end

      assign waiting_next[entry]  = |ahead_next;
      assign entry_waiting[entry] = |ahead;

      // The other spine's count as it will be after this edge.
      assign slice_index       = {half[0], slice_next[entry]};
      assign other_count       = other_delivered[3*slice_index +: 3] + {2'd0, other_delivering[slice_index]};
      assign offer_next[entry] = valid_next[entry] && !waiting_next[entry] && other_count == tag_next[entry];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q            <= 1'b0;
          entry_offer[entry] <= 4'd0;
        end
        else begin
          valid_q            <= valid_next[entry];
          entry_offer[entry] <= {4{offer_next[entry]}} & (4'd1 << slice_next[entry]);
        end
      end

      l2_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (entry_load[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slice_q <= port_slice[1:0];
        tag_q   <= port_tag;
        data_q  <= port_data;
      end

      // The registered offer equals the offer worked out from the entry itself.
      offer_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        |entry_offer[entry] == (valid_q && !entry_waiting[entry] && other_delivered[3*{half[0], slice_q} +: 3] == tag_q));
    end

    // The data select of each slice's bus names the oldest entry for that slice, in
    // flops of its own so that the wide multiplexer does not load the offer flops.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source <= '0;
      end
      else begin
        for (int index = 0; index < 4; index++) begin
          for (int entry = 0; entry < ENTRIES; entry++) begin
            source[index][entry] <= valid_next[entry] && !waiting_next[entry] && slice_next[entry] == 2'(index);
          end
        end
      end
    end

    for (genvar index = 0; index < 4; index++) begin : g_slice
      logic [ENTRIES-1:0] offering;
      logic [WIDTH-1:0]   data;

      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_offering
        assign offering[entry] = entry_offer[entry][index];
      end

      always_comb begin
        data = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          data = data | ({WIDTH{source[index][entry]}} & entry_data[entry]);
        end
      end

      assign slice_valid[4*half+index]                 = |offering;
      assign slice_data[(4*half+index)*WIDTH +: WIDTH] = data;

      // at most one entry offers to a slice, and the select names that entry alone
      one_offer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(offering));
      offer_selected: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(source[index]) && (offering & ~source[index]) == '0);
    end

    // A new item always finds a free entry, and every entry is either free, full or
    // being returned to the count.
    no_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load |-> !(&entry_valid));
    credit_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      32'(free_count) + 32'($countones(entry_valid)) + 32'(released) == ENTRIES);
  end

endmodule
