// Request spine: from the port in the middle of the north band to the slices

// Each half of the row has a near register beside the middle, whose bus passes the two
// inner slices, and a far register two slices out, whose bus passes the two outer ones.
// A register offers its item to its slice and moves on in the same cycle, because a
// slice that is not ready gets the item in its own park register, which holds valid
// and payload until taken. The request and snoop spines keep each slice's items in
// port order by comparing counts of accepted and delivered items.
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
  output logic [23:0]        delivered,
  input  logic [7:0]         other_accepting,
  input  logic [23:0]        other_accepted,
  input  logic [23:0]        other_delivered
);

  // park registers, one a slice
  logic [7:0]         park_valid;
  logic [7:0]         park_next;
  logic [7:0]         park_load;
  logic [7:0]         taken;

  // near and far registers, index 0 west and 1 east
  logic [1:0]         near_valid;
  logic [5:0]         near_slice;
  logic [2*WIDTH-1:0] near_data;
  logic [1:0]         near_to_far;
  logic [1:0]         near_blocked;
  logic [1:0]         near_free;
  logic [1:0]         far_valid;
  logic [5:0]         far_slice;
  logic [2*WIDTH-1:0] far_data;
  logic [1:0]         far_blocked;
  logic [2:0]         in_tag;

  // Slices 2 to 5 hang on the near buses, slices 0, 1, 6 and 7 on the far buses.
  function automatic logic is_far(input logic [2:0] slice);
    return slice == 3'd0 || slice == 3'd1 || slice == 3'd6 || slice == 3'd7;
  endfunction

  // The port takes an item only when both near registers can take one, so that
  // in_ready comes from flops alone and never from the address at the port.
  assign in_ready = enable && near_free[0] && near_free[1];

  // An item may reach its slice once every item of the other spine that the port
  // accepted before it has been delivered. The tag is that count (modulo 8, against
  // at most three items of a slice in flight on a spine). With AFTER_SAME_EDGE set,
  // an item of the other spine accepted on the same edge counts as earlier.
  assign in_tag = other_accepted[3*in_slice +: 3] + (AFTER_SAME_EDGE ? {2'd0, other_accepting[in_slice]} : 3'd0);

  for (genvar slice = 0; slice < 8; slice++) begin : g_count
    logic [2:0] accepted_q;
    logic [2:0] delivered_q;

    assign accepting[slice]        = in_valid && in_ready && in_slice == 3'(slice);
    assign taken[slice]            = slice_valid[slice] && slice_ready[slice];
    assign accepted[3*slice +: 3]  = accepted_q;
    assign delivered[3*slice +: 3] = delivered_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_q  <= 3'd0;
        delivered_q <= 3'd0;
      end
      else begin
        accepted_q  <= accepted_q + {2'd0, accepting[slice]};
        delivered_q <= delivered_q + {2'd0, taken[slice]};
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic             near_load;
    logic             near_leave;
    logic             near_valid_next;
    logic [2:0]       near_slice_next;
    logic [2:0]       near_tag_next;
    logic             far_load;
    logic             far_leave;
    logic             far_valid_next;
    logic [2:0]       far_slice_next;
    logic [2:0]       far_tag_next;
    logic             near_clk;
    logic             far_clk;
    logic [2:0]       near_slice_q;
    logic [2:0]       near_tag_q;
    logic [WIDTH-1:0] near_data_q;
    logic [2:0]       far_slice_q;
    logic [2:0]       far_tag_q;
    logic [WIDTH-1:0] far_data_q;

    // A register is blocked while the park of its slice is full or an earlier item of
    // the other spine is still on its way. The flags are flops, computed from the next
    // state, so that in_ready stays short. The other spine's count is taken a cycle
    // late, which only delays the rare item that waits for it.
    assign far_leave       = far_valid[half] && !far_blocked[half];
    assign near_free[half] = !near_valid[half] || (near_to_far[half] ? !far_blocked[half] : !near_blocked[half]);
    assign near_leave      = near_valid[half] && near_free[half];
    assign near_load       = in_valid && in_ready && in_slice[2] == half[0];
    assign far_load        = near_leave && near_to_far[half];

    assign near_valid_next = near_load || (near_valid[half] && !near_leave);
    assign near_slice_next = near_load ? in_slice : near_slice_q;
    assign near_tag_next   = near_load ? in_tag : near_tag_q;
    assign far_valid_next  = far_load || (far_valid[half] && !far_leave);
    assign far_slice_next  = far_load ? near_slice_q : far_slice_q;
    assign far_tag_next    = far_load ? near_tag_q : far_tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid[half]   <= 1'b0;
        near_to_far[half]  <= 1'b0;
        near_blocked[half] <= 1'b0;
        far_valid[half]    <= 1'b0;
        far_blocked[half]  <= 1'b0;
      end
      else begin
        near_valid[half]   <= near_valid_next;
        near_to_far[half]  <= is_far(near_slice_next);
        near_blocked[half] <= near_valid_next && !is_far(near_slice_next)
                              && (park_next[near_slice_next]
                                  || other_delivered[3*near_slice_next +: 3] != near_tag_next);
        far_valid[half]    <= far_valid_next;
        far_blocked[half]  <= far_valid_next
                              && (park_next[far_slice_next]
                                  || other_delivered[3*far_slice_next +: 3] != far_tag_next);
      end
    end

    l2_clock_gate u_near_gate (
      .clk     (clk),
      .en      (near_load),
      .scan_en (scan_en),
      .gclk    (near_clk)
    );

    l2_clock_gate u_far_gate (
      .clk     (clk),
      .en      (far_load),
      .scan_en (scan_en),
      .gclk    (far_clk)
    );

    always_ff @(posedge near_clk) begin
      near_slice_q <= in_slice;
      near_tag_q   <= in_tag;
      near_data_q  <= in_data;
    end

    always_ff @(posedge far_clk) begin
      far_slice_q <= near_slice_q;
      far_tag_q   <= near_tag_q;
      far_data_q  <= near_data_q;
    end

    assign near_slice[3*half +: 3]        = near_slice_q;
    assign near_data[half*WIDTH +: WIDTH] = near_data_q;
    assign far_slice[3*half +: 3]         = far_slice_q;
    assign far_data[half*WIDTH +: WIDTH]  = far_data_q;

    // An item is offered only when its park is free and the other spine is done with
    // every earlier item for its slice.
    far_order: assert property (@(posedge clk) disable iff (!rst_n)
      far_valid[half] && !far_blocked[half]
      |-> !park_valid[far_slice_q] && other_delivered[3*far_slice_q +: 3] == far_tag_q);
    near_order: assert property (@(posedge clk) disable iff (!rst_n)
      near_valid[half] && !near_to_far[half] && !near_blocked[half]
      |-> !park_valid[near_slice_q] && other_delivered[3*near_slice_q +: 3] == near_tag_q);
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int HALF = slice / 4;
    localparam bit FAR  = (slice < 2) || (slice > 5);

    logic             offer;
    logic [WIDTH-1:0] bus_data;
    logic             park_clk;
    logic [WIDTH-1:0] park_data_q;

    if (FAR) begin : g_far
      assign offer    = far_valid[HALF] && !far_blocked[HALF] && far_slice[3*HALF +: 3] == 3'(slice);
      assign bus_data = far_data[HALF*WIDTH +: WIDTH];
    end
    else begin : g_near
      assign offer    = near_valid[HALF] && !near_to_far[HALF] && !near_blocked[HALF]
                        && near_slice[3*HALF +: 3] == 3'(slice);
      assign bus_data = near_data[HALF*WIDTH +: WIDTH];
    end

    assign park_load[slice]                 = offer && !slice_ready[slice];
    assign park_next[slice]                 = park_valid[slice] ? !slice_ready[slice] : park_load[slice];
    assign slice_valid[slice]               = park_valid[slice] || offer;
    assign slice_data[slice*WIDTH +: WIDTH] = park_valid[slice] ? park_data_q : bus_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_valid[slice] <= 1'b0;
      end
      else begin
        park_valid[slice] <= park_next[slice];
      end
    end

    l2_clock_gate u_park_gate (
      .clk     (clk),
      .en      (park_load[slice]),
      .scan_en (scan_en),
      .gclk    (park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_data_q <= bus_data;
    end
  end

endmodule
