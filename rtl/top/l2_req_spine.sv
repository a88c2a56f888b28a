// Request spine: from the port in the middle of the north band to the slices

// The port registers each accepted item beside the pins, and a cycle later the item
// loads into the delivery stage of its half, a quarter of the row out from the middle.
// Each stage has two entries that each offer their item to its own slice, so an item
// whose slice is not ready waits in its entry while the other entry serves the rest.
// The port keeps a count of free entries in each half, taken when it accepts an item
// and returned by the stages a cycle after an entry empties, so that in_ready comes
// from flops beside the port and the port stage never has to wait. The request and
// snoop spines keep each slice's items in port order by comparing counts of accepted
// and delivered items.
module l2_req_spine #(
  parameter int WIDTH           = 8,
  parameter bit AFTER_SAME_EDGE = 1'b0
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

  // Simulation only: the assertions below judge this spine once its reset has acted.
  // From power-up its registers hold any value until the first edge with rst_n low,
  // and rst_n comes from the reset synchronizer, which also starts at any value. The
  // flag has no load but the assertions, so synthesis keeps nothing of it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  logic [1:0] half_free;
  logic [2:0] in_tag;
  logic       enabled;
  logic       accept;

  // The enable comes from the scheduler and is registered beside the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end
    else begin
      enabled <= enable;
    end
  end

  assign in_ready = enabled && half_free[0] && half_free[1];
  assign accept   = in_valid && in_ready;

  // An item may reach its slice once every item of the other spine that the port
  // accepted before it has been delivered. The tag is that count (modulo 8, against
  // at most two items of a slice in flight on a spine). With AFTER_SAME_EDGE set,
  // an item of the other spine accepted on the same edge counts as earlier.
  assign in_tag = other_accepted[3*in_slice +: 3] + (AFTER_SAME_EDGE ? {2'd0, other_accepting[in_slice]} : 3'd0);

  for (genvar slice = 0; slice < 8; slice++) begin : g_count
    logic [2:0] accepted_q;
    logic [2:0] delivered_q;

    assign accepting[slice]        = accept && in_slice == 3'(slice);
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

  // port stage
  logic             port_valid;
  logic             port_clk;
  logic [2:0]       port_slice;
  logic [2:0]       port_tag;
  logic [WIDTH-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= accept;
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
    port_tag   <= in_tag;
    port_data  <= in_data;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [1:0]         entry_valid;
    logic [1:0]         entry_take;
    logic [1:0]         entry_load;
    logic [1:0][1:0]    entry_slice;
    logic [2*WIDTH-1:0] entry_data;
    logic [1:0][3:0]    entry_offer;
    logic [3:0]         from_first;
    logic               first_older;
    logic               claim;
    logic               load;

    // The offers are registered from the next state, so a slice's valid comes from a flop.
    logic [1:0]         valid_next;
    logic [1:0][1:0]    slice_next;
    logic [1:0][2:0]    tag_next;
    logic               first_older_next;
    logic [1:0]         waiting_next;
    logic [1:0]         offer_next;

    logic [1:0] free_count;
    logic [1:0] released;

    assign claim           = accept && in_slice[2] == half[0];
    assign load            = port_valid && port_slice[2] == half[0];
    assign half_free[half] = free_count != 2'd0;

    // Free entries, counted beside the port. An entry that empties is reported from
    // the stage a cycle later, so a count never exceeds the entries really free.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count <= 2'd2;
        released   <= 2'd0;
      end
      else begin
        free_count <= free_count - {1'b0, claim} + released;
        released   <= {1'b0, entry_take[0]} + {1'b0, entry_take[1]};
      end
    end

    // A new item goes to entry 0 when it is free, else to entry 1.
    assign entry_load[0] = load && !entry_valid[0];
    assign entry_load[1] = load && entry_valid[0];

    // Only the age of two valid entries matters.
    assign first_older_next = load ? entry_valid[0] : first_older;

    // An entry waits while the other one is older and for the same slice.
    assign waiting_next[0] = valid_next[1] && slice_next[1] == slice_next[0] && !first_older_next;
    assign waiting_next[1] = valid_next[0] && slice_next[0] == slice_next[1] && first_older_next;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic [2:0]       slice_index;
      logic [2:0]       other_count;
      logic             valid_q;
      logic             entry_clk;
      logic [1:0]       slice_q;
      logic [2:0]       tag_q;
      logic [WIDTH-1:0] data_q;

      assign entry_valid[entry]               = valid_q;
      assign entry_slice[entry]               = slice_q;
      assign entry_data[entry*WIDTH +: WIDTH] = data_q;
      assign entry_take[entry]                = |(entry_offer[entry] & slice_ready[4*half +: 4]);

      assign valid_next[entry] = entry_load[entry] || (valid_q && !entry_take[entry]);
      assign slice_next[entry] = entry_load[entry] ? port_slice[1:0] : slice_q;
      assign tag_next[entry]   = entry_load[entry] ? port_tag : tag_q;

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
        |entry_offer[entry] == (valid_q && !(entry_valid[1-entry] && entry_slice[1-entry] == slice_q
                                              && (entry == 0 ? !first_older : first_older))
                                 && other_delivered[3*{half[0], slice_q} +: 3] == tag_q));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_older <= 1'b0;
        from_first  <= 4'd0;
      end
      else begin
        first_older <= first_older_next;
        from_first  <= {4{valid_next[0] && !waiting_next[0]}} & (4'd1 << slice_next[0]);
      end
    end

    for (genvar index = 0; index < 4; index++) begin : g_slice
      assign slice_valid[4*half+index]               = entry_offer[0][index] || entry_offer[1][index];
      assign slice_data[(4*half+index)*WIDTH +: WIDTH] = from_first[index] ? entry_data[0 +: WIDTH]
                                                                           : entry_data[WIDTH +: WIDTH];
    end

    // two entries never offer to one slice, and a new item always finds a free entry
    one_offer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(entry_offer[0] & entry_offer[1])));
    no_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load |-> !(&entry_valid));
  end

endmodule
