// Fill and write-back spine along the south band

// Fills and write-back acknowledgements enter a register in the middle of the band and
// are steered by the slice bits of their ID, through one more register for the outer
// slices. Read requests wait in a two-slot queue and write-backs in a line register of
// each slice, and the slice gets their free room as credits. The port picks a slice round
// robin under the controller's credits, and a write-back then moves a beat a cycle
// through the register of its pair of slices and of the inner pair of its half.
module l2_mem_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slices
  input  logic [7:0]       slice_rd_valid,
  input  logic [8*3-1:0]   slice_rd_id,
  input  logic [8*31-1:0]  slice_rd_line,
  output logic [7:0]       slice_rd_credit,
  output logic [7:0]       slice_fill_valid,
  output logic [8*3-1:0]   slice_fill_id,
  output logic [7:0]       slice_fill_beat,
  output logic [8*256-1:0] slice_fill_data,
  input  logic [7:0]       slice_wb_valid,
  input  logic [8*3-1:0]   slice_wb_id,
  input  logic [7:0]       slice_wb_beat,
  input  logic [8*31-1:0]  slice_wb_line,
  input  logic [8*256-1:0] slice_wb_data,
  input  logic [8*4-1:0]   slice_wb_poison,
  output logic [7:0]       slice_wb_credit,
  output logic [7:0]       slice_wb_ack,
  output logic [8*3-1:0]   slice_wb_ack_id,

  // controller
  output logic             mem_rd_valid,
  output logic [5:0]       mem_rd_id,
  output logic [33:0]      mem_rd_addr,
  input  logic             mem_rd_credit,
  input  logic             mem_fill_valid,
  input  logic [5:0]       mem_fill_id,
  input  logic             mem_fill_beat,
  input  logic [255:0]     mem_fill_data,
  output logic             mem_wb_valid,
  output logic [5:0]       mem_wb_id,
  output logic             mem_wb_beat,
  output logic [33:0]      mem_wb_addr,
  output logic [255:0]     mem_wb_data,
  output logic [3:0]       mem_wb_poison,
  input  logic             mem_wb_credit,
  input  logic             mem_wb_ack,
  input  logic [5:0]       mem_wb_ack_id
);

  // Simulation only: the assertions below judge this spine once its reset has acted.
  // From power-up its registers hold any value until the first edge with rst_n low,
  // and rst_n comes from the reset synchronizer, which also starts at any value. The
  // flag has no load but the assertions, so synthesis keeps nothing of it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  localparam int RD_W      = 3 + 31;
  localparam int WB_W      = 4 + 256;
  localparam int WB_LINE_W = 3 + 31;

  // ---------------------------------------------------------------------------
  // fills and acknowledgements toward the slices

  logic         fill_mid_valid;
  logic [5:0]   fill_mid_id;
  logic         fill_mid_beat;
  logic [255:0] fill_mid_data;
  logic         ack_mid_valid;
  logic [5:0]   ack_mid_id;
  logic [1:0]   fill_far_valid;
  logic [11:0]  fill_far_id;
  logic [1:0]   fill_far_beat;
  logic [511:0] fill_far_data;
  logic [1:0]   ack_far_valid;
  logic [11:0]  ack_far_id;

  function automatic logic is_far(input logic [2:0] slice);
    return slice == 3'd0 || slice == 3'd1 || slice == 3'd6 || slice == 3'd7;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_mid_valid <= 1'b0;
      ack_mid_valid  <= 1'b0;
    end
    else begin
      fill_mid_valid <= mem_fill_valid;
      ack_mid_valid  <= mem_wb_ack;
    end
  end

  logic fill_mid_clk;

  l2_clock_gate u_fill_mid_gate (
    .clk     (clk),
    .en      (mem_fill_valid),
    .scan_en (scan_en),
    .gclk    (fill_mid_clk)
  );

  always_ff @(posedge fill_mid_clk) begin
    fill_mid_id   <= mem_fill_id;
    fill_mid_beat <= mem_fill_beat;
    fill_mid_data <= mem_fill_data;
  end

  always_ff @(posedge clk) begin
    if (mem_wb_ack) begin
      ack_mid_id <= mem_wb_ack_id;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_far
    logic         fill_here;
    logic         ack_here;
    logic [5:0]   fill_id_q;
    logic         fill_beat_q;
    logic [255:0] fill_data_q;
    logic [5:0]   ack_id_q;

    assign fill_here = fill_mid_valid && is_far(fill_mid_id[5:3]) && fill_mid_id[5] == half[0];
    assign ack_here  = ack_mid_valid && is_far(ack_mid_id[5:3]) && ack_mid_id[5] == half[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_far_valid[half] <= 1'b0;
        ack_far_valid[half]  <= 1'b0;
      end
      else begin
        fill_far_valid[half] <= fill_here;
        ack_far_valid[half]  <= ack_here;
      end
    end

    logic fill_far_clk;

    l2_clock_gate u_fill_far_gate (
      .clk     (clk),
      .en      (fill_here),
      .scan_en (scan_en),
      .gclk    (fill_far_clk)
    );

    always_ff @(posedge fill_far_clk) begin
      fill_id_q   <= fill_mid_id;
      fill_beat_q <= fill_mid_beat;
      fill_data_q <= fill_mid_data;
    end

    always_ff @(posedge clk) begin
      if (ack_here) begin
        ack_id_q <= ack_mid_id;
      end
    end

    assign fill_far_id[6*half +: 6]       = fill_id_q;
    assign fill_far_beat[half]            = fill_beat_q;
    assign fill_far_data[256*half +: 256] = fill_data_q;
    assign ack_far_id[6*half +: 6]        = ack_id_q;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_return
    localparam int HALF = slice / 4;
    localparam bit FAR  = (slice < 2) || (slice > 5);

    if (FAR) begin : g_far_bus
      assign slice_fill_valid[slice]            = fill_far_valid[HALF] && fill_far_id[6*HALF+3 +: 3] == 3'(slice);
      assign slice_fill_id[3*slice +: 3]        = fill_far_id[6*HALF +: 3];
      assign slice_fill_beat[slice]             = fill_far_beat[HALF];
      assign slice_fill_data[256*slice +: 256]  = fill_far_data[256*HALF +: 256];
      assign slice_wb_ack[slice]                = ack_far_valid[HALF] && ack_far_id[6*HALF+3 +: 3] == 3'(slice);
      assign slice_wb_ack_id[3*slice +: 3]      = ack_far_id[6*HALF +: 3];
    end
    else begin : g_near_bus
      assign slice_fill_valid[slice]            = fill_mid_valid && fill_mid_id[5:3] == 3'(slice);
      assign slice_fill_id[3*slice +: 3]        = fill_mid_id[2:0];
      assign slice_fill_beat[slice]             = fill_mid_beat;
      assign slice_fill_data[256*slice +: 256]  = fill_mid_data;
      assign slice_wb_ack[slice]                = ack_mid_valid && ack_mid_id[5:3] == 3'(slice);
      assign slice_wb_ack_id[3*slice +: 3]      = ack_mid_id[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // controller credits

  // Slice credits start only with the controller's first credit after reset, so that no
  // fill from before a core reset can meet a new read.
  logic       rd_alive;
  logic       wb_alive;
  logic [7:0] rd_credits;
  logic [7:0] wb_credits;
  logic       rd_send;
  logic       wb_send_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_alive   <= 1'b0;
      wb_alive   <= 1'b0;
      rd_credits <= 8'd0;
      wb_credits <= 8'd0;
    end
    else begin
      if (mem_rd_credit) begin
        rd_alive <= 1'b1;
      end
      if (mem_wb_credit) begin
        wb_alive <= 1'b1;
      end
      rd_credits <= rd_credits + {7'd0, mem_rd_credit} - {7'd0, rd_send};
      wb_credits <= wb_credits + {7'd0, mem_wb_credit} - {7'd0, wb_send_line};
    end
  end

  // ---------------------------------------------------------------------------
  // queues

  logic [15:0]            rd_count;
  logic [16*RD_W-1:0]     rd_slots;
  logic [7:0]             rd_pop;
  logic [7:0]             rd_arrival;
  logic [7:0]             rd_pending;
  logic [8*WB_LINE_W-1:0] wb_line_slots;
  logic [16*WB_W-1:0]     wb_slots;
  logic [15:0]            wb_beat_valid;
  logic [7:0]             wb_line_done;

  for (genvar slice = 0; slice < 8; slice++) begin : g_queue
    logic [1:0] rd_owed;
    logic       wb_owed;

    l2_slot_fifo #(
      .WIDTH (RD_W)
    ) u_rd_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (slice_rd_valid[slice]),
      .in_data  ({slice_rd_id[3*slice +: 3], slice_rd_line[31*slice +: 31]}),
      .count    (rd_count[2*slice +: 2]),
      .slots    (rd_slots[2*RD_W*slice +: 2*RD_W]),
      .pop      (rd_pop[slice])
    );

    // The port counts a read of an outer slice a cycle after it reaches the queue,
    // from a register beside the queue, because the queue lies a quarter of the row
    // out.
    if ((slice < 2) || (slice > 5)) begin : g_far_arrival
      logic arrived;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrived <= 1'b0;
        end
        else begin
          arrived <= slice_rd_valid[slice];
        end
      end

      assign rd_arrival[slice] = arrived;
      assign rd_pending[slice] = arrived;
    end
    else begin : g_near_arrival
      assign rd_arrival[slice] = slice_rd_valid[slice];
      assign rd_pending[slice] = 1'b0;
    end

    // Beat 0 brings the buffer and line, which beat 1 repeats.
    logic [1:0]           wb_load;
    logic [1:0]           wb_clk;
    logic [WB_LINE_W-1:0] wb_line_q;

    assign wb_load[0] = slice_wb_valid[slice] && !slice_wb_beat[slice];
    assign wb_load[1] = slice_wb_valid[slice] && slice_wb_beat[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_beat_valid[2*slice +: 2] <= 2'b00;
      end
      else if (wb_line_done[slice]) begin
        wb_beat_valid[2*slice +: 2] <= 2'b00;
      end
      else begin
        wb_beat_valid[2*slice +: 2] <= wb_beat_valid[2*slice +: 2] | wb_load;
      end
    end

    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic [WB_W-1:0] beat_q;

      l2_clock_gate u_beat_gate (
        .clk     (clk),
        .en      (wb_load[beat]),
        .scan_en (scan_en),
        .gclk    (wb_clk[beat])
      );

      always_ff @(posedge wb_clk[beat]) begin
        beat_q <= {slice_wb_poison[4*slice +: 4], slice_wb_data[256*slice +: 256]};
      end

      assign wb_slots[(2*slice+beat)*WB_W +: WB_W] = beat_q;
    end

    always_ff @(posedge wb_clk[0]) begin
      wb_line_q <= {slice_wb_id[3*slice +: 3], slice_wb_line[31*slice +: 31]};
    end

    assign wb_line_slots[WB_LINE_W*slice +: WB_LINE_W] = wb_line_q;

    // One read credit a slot, and one write-back credit for the whole line of two slots.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_owed                <= 2'd2;
        wb_owed                <= 1'b1;
        slice_rd_credit[slice] <= 1'b0;
        slice_wb_credit[slice] <= 1'b0;
      end
      else begin
        slice_rd_credit[slice] <= rd_alive && rd_owed != 2'd0;
        slice_wb_credit[slice] <= wb_alive && wb_owed;
        rd_owed <= rd_owed + {1'b0, rd_pop[slice]} - {1'b0, rd_alive && rd_owed != 2'd0};
        wb_owed <= wb_line_done[slice] || (wb_owed && !wb_alive);
      end
    end

    // A slice sends a line only with a credit, so a beat never lands on a full slot.
    wb_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      slice_wb_valid[slice] |-> !wb_beat_valid[2*slice + slice_wb_beat[slice]]);
  end

  // next slice after the last one served that has a request, round robin
  function automatic logic [2:0] next_slice(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] index;
    logic       found;
    index = last;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      logic [2:0] candidate;
      candidate = last + 3'(step);
      if (!found && request[candidate]) begin
        index = candidate;
        found = 1'b1;
      end
    end
    return index;
  endfunction

  // one-hot slot select of a slice's slot
  function automatic logic [15:0] slot_select(input logic [2:0] slice, input logic slot);
    return 16'd1 << {slice, slot};
  endfunction

  // ---------------------------------------------------------------------------
  // read requests toward the controller

  logic [7:0]      rd_waiting;
  logic [7:0]      rd_next_slot;
  logic            rd_fire;
  logic [2:0]      rd_pick;
  logic            rd_out_valid;
  logic [2:0]      rd_out_slice;
  logic [15:0]     rd_select;
  logic [2:0]      rd_last;
  logic [RD_W-1:0] rd_out;

  // The port keeps each slice's count of slots not yet picked and the slot to pick
  // next, so a pick needs no round trip to the queues. The slot on the port now
  // leaves its queue.
  for (genvar slice = 0; slice < 8; slice++) begin : g_rd_pick
    logic       picked;
    logic [1:0] unpicked;

    assign picked            = rd_fire && rd_pick == 3'(slice);
    assign rd_waiting[slice] = unpicked != 2'd0;
    assign rd_pop[slice]     = rd_out_valid && rd_out_slice == 3'(slice);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unpicked            <= 2'd0;
        rd_next_slot[slice] <= 1'b0;
      end
      else begin
        unpicked            <= unpicked + {1'b0, rd_arrival[slice]} - {1'b0, picked};
        rd_next_slot[slice] <= rd_next_slot[slice] ^ picked;
      end
    end

    unpicked_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      unpicked + {1'b0, rd_pending[slice]} == rd_count[2*slice +: 2] - {1'b0, rd_pop[slice]});
  end

  assign rd_fire = |rd_waiting && rd_credits != 8'd0;
  assign rd_pick = next_slice(rd_waiting, rd_last);
  assign rd_send = rd_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_out_valid <= 1'b0;
      rd_out_slice <= 3'd0;
      rd_select    <= 16'd0;
      rd_last      <= 3'd7;
    end
    else begin
      rd_out_valid <= rd_fire;
      if (rd_fire) begin
        rd_out_slice <= rd_pick;
        rd_select    <= slot_select(rd_pick, rd_next_slot[rd_pick]);
        rd_last      <= rd_pick;
      end
    end
  end

  always_comb begin
    rd_out = '0;
    for (int slot = 0; slot < 16; slot++) begin
      rd_out = rd_out | ({RD_W{rd_select[slot]}} & rd_slots[slot*RD_W +: RD_W]);
    end
  end

  // Port register. Fields of a read slot: buffer [33:31], line [30:0].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_valid <= 1'b0;
    end
    else begin
      mem_rd_valid <= rd_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_out_valid) begin
      mem_rd_id   <= {rd_out_slice, rd_out[33:31]};
      mem_rd_addr <= {rd_out[30:0], rd_out_slice};
    end
  end

  // ---------------------------------------------------------------------------
  // write-backs toward the controller

  logic [7:0] wb_full;
  logic       wb_fire;
  logic [2:0] wb_pick;
  logic [2:0] wb_last;
  logic       wb_outer_valid;
  logic       wb_outer_beat;
  logic [2:0] wb_outer_slice;
  logic       wb_inner_valid;
  logic       wb_inner_beat;
  logic [2:0] wb_inner_slice;
  logic       wb_join_valid;
  logic       wb_join_beat;
  logic [2:0] wb_join_slice;

  // A line goes out only when both beats are in, so beat 1 follows beat 0 on the next
  // cycle. A picked line stays full until its beat 1 has left the slot, so it is kept
  // out of the next pick. An outer slice's slots are read a cycle before an inner
  // slice's, in the step in which the outer pair stages load.
  for (genvar slice = 0; slice < 8; slice++) begin : g_wb_full
    localparam bit OUTER = (slice < 2) || (slice > 5);

    logic at_outer;
    logic at_inner;
    logic reading;

    assign at_outer            = wb_outer_valid && wb_outer_slice == 3'(slice);
    assign at_inner            = wb_inner_valid && wb_inner_slice == 3'(slice);
    assign reading             = OUTER ? at_outer : at_inner;
    assign wb_full[slice]      = &wb_beat_valid[2*slice +: 2] && !at_outer && !reading;
    assign wb_line_done[slice] = reading && (OUTER ? wb_outer_beat : wb_inner_beat);
  end

  assign wb_fire      = (!wb_outer_valid || wb_outer_beat) && |wb_full && wb_credits != 8'd0;
  assign wb_pick      = next_slice(wb_full, wb_last);
  assign wb_send_line = wb_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_outer_valid <= 1'b0;
      wb_outer_beat  <= 1'b0;
      wb_outer_slice <= 3'd0;
      wb_last        <= 3'd7;
    end
    else if (wb_fire) begin
      wb_outer_valid <= 1'b1;
      wb_outer_beat  <= 1'b0;
      wb_outer_slice <= wb_pick;
      wb_last        <= wb_pick;
    end
    else if (wb_outer_valid && !wb_outer_beat) begin
      wb_outer_beat <= 1'b1;
    end
    else begin
      wb_outer_valid <= 1'b0;
    end
  end

  // Every beat takes the same three steps to the port, whichever pair it comes from,
  // so that lines picked back to back never meet on the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_inner_valid <= 1'b0;
      wb_inner_beat  <= 1'b0;
      wb_inner_slice <= 3'd0;
      wb_join_valid  <= 1'b0;
      wb_join_beat   <= 1'b0;
      wb_join_slice  <= 3'd0;
    end
    else begin
      wb_inner_valid <= wb_outer_valid;
      wb_inner_beat  <= wb_outer_beat;
      wb_inner_slice <= wb_outer_slice;
      wb_join_valid  <= wb_inner_valid;
      wb_join_beat   <= wb_inner_beat;
      wb_join_slice  <= wb_inner_slice;
    end
  end

  // Pair stages. The outer pairs (0-1, 6-7) take a beat from their own slots, and the
  // inner pairs (2-3, 4-5) from theirs or from the outer stage of their half.
  logic [4*WB_W-1:0]      pair_beat;
  logic [4*WB_LINE_W-1:0] pair_line;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam bit OUTER    = (pair == 0) || (pair == 3);
    localparam int UPSTREAM = (pair == 1) ? 0 : 3;

    logic                 step_valid;
    logic                 step_beat;
    logic [2:0]           step_slice;
    logic [3:0]           own_select;
    logic                 upstream_select;
    logic                 load;
    logic [WB_W-1:0]      beat_in;
    logic [WB_LINE_W-1:0] line_in;
    logic                 pair_clk;
    logic [WB_W-1:0]      wb_beat_q;
    logic [WB_LINE_W-1:0] wb_line_q;

    assign step_valid = OUTER ? wb_outer_valid : wb_inner_valid;
    assign step_beat  = OUTER ? wb_outer_beat : wb_inner_beat;
    assign step_slice = OUTER ? wb_outer_slice : wb_inner_slice;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign own_select[slot] = step_valid && step_slice == 3'(2*pair + slot/2) && step_beat == slot[0];

      // A pick waits for both beats and holds the slot until beat 1 has left.
      slot_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        own_select[slot] |-> wb_beat_valid[4*pair + slot]);
    end

    if (OUTER) begin : g_outer
      assign upstream_select = 1'b0;
    end
    else begin : g_inner
      assign upstream_select = step_valid && step_slice[2:1] == 2'(UPSTREAM);
    end

    assign load = |own_select || upstream_select;

    always_comb begin
      beat_in = '0;
      line_in = '0;
      for (int slot = 0; slot < 4; slot++) begin
        beat_in = beat_in | ({WB_W{own_select[slot]}} & wb_slots[(4*pair+slot)*WB_W +: WB_W]);
        line_in = line_in | ({WB_LINE_W{own_select[slot]}} & wb_line_slots[(2*pair+slot/2)*WB_LINE_W +: WB_LINE_W]);
      end
      if (!OUTER) begin
        beat_in = beat_in | ({WB_W{upstream_select}} & pair_beat[UPSTREAM*WB_W +: WB_W]);
        line_in = line_in | ({WB_LINE_W{upstream_select}} & pair_line[UPSTREAM*WB_LINE_W +: WB_LINE_W]);
      end
    end

    l2_clock_gate u_pair_gate (
      .clk     (clk),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      wb_beat_q <= beat_in;
      wb_line_q <= line_in;
    end

    assign pair_beat[pair*WB_W +: WB_W]           = wb_beat_q;
    assign pair_line[pair*WB_LINE_W +: WB_LINE_W] = wb_line_q;
  end

  // Port register. Fields: buffer [33:31] and line [30:0] of the line, poison [259:256]
  // and data [255:0] of a beat.
  logic [WB_W-1:0]      join_beat;
  logic [WB_LINE_W-1:0] join_line;
  logic                 wb_port_clk;

  assign join_beat = wb_join_slice[2] ? pair_beat[2*WB_W +: WB_W] : pair_beat[1*WB_W +: WB_W];
  assign join_line = wb_join_slice[2] ? pair_line[2*WB_LINE_W +: WB_LINE_W] : pair_line[1*WB_LINE_W +: WB_LINE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wb_valid <= 1'b0;
    end
    else begin
      mem_wb_valid <= wb_join_valid;
    end
  end

  l2_clock_gate u_wb_port_gate (
    .clk     (clk),
    .en      (wb_join_valid),
    .scan_en (scan_en),
    .gclk    (wb_port_clk)
  );

  always_ff @(posedge wb_port_clk) begin
    mem_wb_id     <= {wb_join_slice, join_line[33:31]};
    mem_wb_beat   <= wb_join_beat;
    mem_wb_addr   <= {join_line[30:0], wb_join_slice};
    mem_wb_poison <= join_beat[259:256];
    mem_wb_data   <= join_beat[255:0];
  end

  // The two beats of a line leave on consecutive cycles.
  wb_beats_together: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    mem_wb_valid && !mem_wb_beat |=> mem_wb_valid && mem_wb_beat);

endmodule
