// Fill and write-back spine along the south band

// Fills and write-back acknowledgements enter a register in the middle of the band and
// are steered by the slice bits of their ID, through one more register for the outer
// slices. Read requests and write-backs wait in two-slot queues beside each slice,
// whose free slots the slice receives as credits, and merge toward the middle under
// the controller's credits. Queue credits start only with the controller's first credit
// after reset, so that no fill from before a core reset can meet a new read.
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

  localparam int RD_W = 3 + 31;
  localparam int WB_W = 3 + 1 + 31 + 4 + 256;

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
  // queues beside the slices

  logic [7:0]        rd_queue_valid;
  logic [8*RD_W-1:0] rd_queue_data;
  logic [7:0]        rd_queue_ready;
  logic [7:0]        wb_queue_valid;
  logic [8*WB_W-1:0] wb_queue_data;
  logic [7:0]        wb_queue_ready;
  logic [7:0]        wb_queue_last;
  logic [8*(3+RD_W)-1:0] rd_spine_data;
  logic [8*(3+WB_W)-1:0] wb_spine_data;

  for (genvar slice = 0; slice < 8; slice++) begin : g_queue
    logic [1:0] rd_owed;
    logic       wb_owed;
    logic       rd_pop;
    logic       wb_pop_last;

    l2_slot_fifo #(
      .WIDTH (RD_W)
    ) u_rd_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_rd_valid[slice]),
      .in_data   ({slice_rd_id[3*slice +: 3], slice_rd_line[31*slice +: 31]}),
      .out_valid (rd_queue_valid[slice]),
      .out_data  (rd_queue_data[RD_W*slice +: RD_W]),
      .out_ready (rd_queue_ready[slice])
    );

    l2_slot_fifo #(
      .WIDTH (WB_W)
    ) u_wb_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_wb_valid[slice]),
      .in_data   ({slice_wb_id[3*slice +: 3], slice_wb_beat[slice], slice_wb_line[31*slice +: 31],
                   slice_wb_poison[4*slice +: 4], slice_wb_data[256*slice +: 256]}),
      .out_valid (wb_queue_valid[slice]),
      .out_data  (wb_queue_data[WB_W*slice +: WB_W]),
      .out_ready (wb_queue_ready[slice])
    );

    assign rd_spine_data[(3+RD_W)*slice +: 3+RD_W] = {3'(slice), rd_queue_data[RD_W*slice +: RD_W]};
    assign wb_spine_data[(3+WB_W)*slice +: 3+WB_W] = {3'(slice), wb_queue_data[WB_W*slice +: WB_W]};

    // beat bit of the queued write-back beat
    assign wb_queue_last[slice] = wb_queue_data[WB_W*slice + 291];
    assign rd_pop               = rd_queue_valid[slice] && rd_queue_ready[slice];
    assign wb_pop_last          = wb_queue_valid[slice] && wb_queue_ready[slice] && wb_queue_last[slice];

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
        rd_owed <= rd_owed + {1'b0, rd_pop} - {1'b0, rd_alive && rd_owed != 2'd0};
        wb_owed <= wb_pop_last || (wb_owed && !wb_alive);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // read requests toward the controller

  logic              rd_head_valid;
  logic [3+RD_W-1:0] rd_head;
  // verilator lint_off UNUSEDSIGNAL
  logic              rd_head_hold;
  logic              rd_head_next;
  // verilator lint_on UNUSEDSIGNAL

  l2_merge_spine #(
    .WIDTH      (3 + RD_W),
    .PAIR_STAGE (1'b0)
  ) u_rd_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (rd_queue_valid),
    .in_hold        (8'd0),
    .in_data        (rd_spine_data),
    .in_ready       (rd_queue_ready),
    .out_valid      (rd_head_valid),
    .out_hold       (rd_head_hold),
    .out_data       (rd_head),
    .out_next_valid (rd_head_next),
    .out_ready      (rd_send)
  );

  // Fields of rd_head: slice [36:34], buffer [33:31], line [30:0].
  assign rd_send      = rd_head_valid && rd_credits != 8'd0;
  assign mem_rd_valid = rd_send;
  assign mem_rd_id    = rd_head[36:31];
  assign mem_rd_addr  = {rd_head[30:0], rd_head[36:34]};

  // ---------------------------------------------------------------------------
  // write-backs toward the controller

  logic              wb_head_valid;
  logic [3+WB_W-1:0] wb_head;
  logic              wb_head_first;
  logic              wb_head_second;
  logic [7:0]        wb_first_beat;

  for (genvar slice = 0; slice < 8; slice++) begin : g_wb_hold
    assign wb_first_beat[slice] = !wb_queue_last[slice];
  end

  l2_merge_spine #(
    .WIDTH      (3 + WB_W),
    .PAIR_STAGE (1'b0)
  ) u_wb_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (wb_queue_valid),
    .in_hold        (wb_first_beat),
    .in_data        (wb_spine_data),
    .in_ready       (wb_queue_ready),
    .out_valid      (wb_head_valid),
    .out_hold       (wb_head_first),
    .out_data       (wb_head),
    .out_next_valid (wb_head_second),
    .out_ready      (mem_wb_valid)
  );

  // Beat 0 leaves only with beat 1 behind it and a credit in hand, so beat 1 follows
  // on the next cycle. Fields of wb_head: slice [297:295], buffer [294:292],
  // beat [291], line [290:260], poison [259:256], data [255:0].
  assign wb_send_line  = wb_head_valid && wb_head_first && wb_head_second && wb_credits != 8'd0;
  assign mem_wb_valid  = wb_send_line || (wb_head_valid && !wb_head_first);
  assign mem_wb_id     = wb_head[297:292];
  assign mem_wb_beat   = wb_head[291];
  assign mem_wb_addr   = {wb_head[290:260], wb_head[297:295]};
  assign mem_wb_poison = wb_head[259:256];
  assign mem_wb_data   = wb_head[255:0];

endmodule
