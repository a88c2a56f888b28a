// Line buffers of the slice, shared by fills, write-backs and posted writes
//
// Each buffer holds a line, its byte mask and poison bits, and a state. The compare
// decides a buffer's change, which is written one edge later, and the views here
// show every buffer with that change already applied. Posted-write bytes, fill
// beats and corrected beats from the array reach a half line under its own clock
// gate. The check bits of a line to install are encoded here at compare.

module l2_slice_line_buffers
  import l2_pkg::*;
  import l2_slice_pkg::*;
#(
  parameter int LINE_BUFFERS = 2,
  parameter type index_t = logic,
  parameter type stage_t = logic
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       reset_seen,
  input  logic                       s1_valid,
  input  op_t                        s1_kind,
  input  logic [30:0]                s1_line,
  input  logic [5:0]                 s1_id,
  input  logic                       s1_beat,
  input  logic [255:0]               s1_wdata,
  input  logic [31:0]                s1_wstrb,
  input  index_t                     s1_buffer,
  input  logic                       s1_claim_valid,
  input  index_t                     s1_claim,
  input  stage_t                     s2,
  input  index_t                     buffer_pick,
  input  index_t                     match_index,
  input  logic                       merge_found,
  input  logic                       wait_push,
  input  logic                       claim_use,
  input  buffer_state_t              claim_state,
  input  logic                       claim_from_row,
  input  logic                       claim_owner,
  input  logic                       claim_snoop,
  input  logic                       commit_update,
  input  buffer_state_t              commit_state,
  input  logic                       commit_pin,
  input  logic [2:0]                 commit_pin_way,
  input  logic                       commit_answered,
  input  logic                       merge_write,
  input  index_t                     merge_buffer,
  input  logic                       urgent_set,
  input  logic                       return0_valid,
  input  index_t                     return0_target,
  input  logic [255:0]               return0_data,
  input  logic [3:0]                 return0_double,
  input  logic                       return1_valid,
  input  index_t                     return1_target,
  input  logic [255:0]               return1_data,
  input  logic [3:0]                 return1_double,
  input  logic                       fill_beat,
  input  logic [255:0]               fill_data,
  input  index_t                     fill_index,
  input  index_t                     ack_index,
  input  logic                       fill_accept,
  input  logic                       ack_accept,
  input  logic                       read_send,
  input  index_t                     read_index,
  input  logic                       wb_active,
  input  index_t                     wb_index,
  output buffer_state_t              buffer_state [LINE_BUFFERS],
  output logic [30:0]                buffer_line [LINE_BUFFERS],
  output logic [7:0]                 poison_effective [LINE_BUFFERS],
  output logic [511:0]               buffer_data [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    buffer_dirty,
  output logic [LINE_BUFFERS-1:0]    buffer_full,
  output logic [LINE_BUFFERS-1:0]    owner_valid,
  output logic [5:0]                 owner_id [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    snoop_waiting,
  output logic [3:0]                 snoop_owner [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    pin_valid,
  output logic [2:0]                 pin_way [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    read_sent,
  output logic [1:0]                 fill_beats [LINE_BUFFERS],
  output logic [2:0]                 gather_timer [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    urgent,
  output logic [LINE_BUFFERS-1:0]    buffer_busy,
  output logic [LINE_BUFFERS-1:0]    buffer_mergeable,
  output logic [LINE_BUFFERS-1:0]    buffer_writeback,
  output logic [LINE_BUFFERS-1:0]    free_fill,
  output logic [31*LINE_BUFFERS-1:0] buffer_line_flat,
  output logic [30:0]                line_view [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    owner_view,
  output logic [LINE_BUFFERS-1:0]    pin_view,
  output logic [2:0]                 pin_way_view [LINE_BUFFERS],
  output logic [LINE_BUFFERS-1:0]    commit_here,
  output logic                       claim_fill_ok,
  output index_t                     claim_fill_index,
  output logic                       claim_any_ok,
  output index_t                     claim_any_index,
  output logic [63:0]                compare_check
);

  localparam int RESERVED = LINE_BUFFERS - 1;

  // ---------------------------------------------------------------------------
  // buffer views for issue and compare

  logic [63:0]             buffer_mask [LINE_BUFFERS];
  logic [7:0]              buffer_poison [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] claimed;
  logic [LINE_BUFFERS-1:0] free_any;

  // The compare's buffer changes are registered and written one edge later. Until
  // then the views below show each buffer with its change applied.
  logic          change_claim;
  index_t        change_claim_index;
  buffer_state_t change_claim_state;
  logic [30:0]   change_request_line;
  logic          change_from_row;
  logic [30:0]   change_claim_line;
  logic          change_owner;
  logic          change_snoop;
  logic [5:0]    change_id;
  logic          change_commit;
  index_t        change_commit_index;
  buffer_state_t change_commit_state;
  logic          change_pin;
  logic [2:0]    change_pin_way;
  logic          change_answered;
  logic          change_urgent;
  index_t        change_urgent_index;

  buffer_state_t           state_view [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] claim_here;

  // A victim's or a drain step's line is taken from the tag row in s2, which
  // holds the same corrected tags, to keep the victim choice off this register.
  assign change_claim_line = change_from_row ? {s2.tag_row[TAG_CODE_W * s2.way +: TAG_W], s2.set}
                                             : change_request_line;

  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_buffer_view
    assign claim_here[b]  = change_claim && change_claim_index == index_t'(b);
    assign commit_here[b] = change_commit && change_commit_index == index_t'(b);

    always_comb begin
      state_view[b]   = buffer_state[b];
      line_view[b]    = buffer_line[b];
      owner_view[b]   = owner_valid[b];
      pin_view[b]     = pin_valid[b];
      pin_way_view[b] = pin_way[b];
      if (claim_here[b]) begin
        state_view[b] = change_claim_state;
        line_view[b]  = change_claim_line;
        owner_view[b] = change_owner;
        pin_view[b]   = 1'b0;
      end
      else if (commit_here[b]) begin
        state_view[b] = change_commit_state;
        if (change_answered) begin
          owner_view[b] = 1'b0;
        end
        if (change_pin) begin
          pin_view[b]     = 1'b1;
          pin_way_view[b] = change_pin_way;
        end
        else if (change_commit_state == LB_FREE) begin
          pin_view[b] = 1'b0;
        end
      end
    end

    assign buffer_busy[b]      = state_view[b] != LB_FREE;
    assign buffer_mergeable[b] = state_view[b] == LB_GATHER || state_view[b] == LB_FETCH
                                 || state_view[b] == LB_READY || state_view[b] == LB_MERGE;
    assign buffer_writeback[b] = state_view[b] == LB_WB_LOAD || state_view[b] == LB_WB_SEND
                                 || state_view[b] == LB_WB_ACK;
    assign claimed[b]          = s1_valid && s1_claim_valid && s1_claim == index_t'(b);
    assign free_any[b]         = !buffer_busy[b] && !claimed[b];
    assign free_fill[b]        = free_any[b] && b != RESERVED;
    assign buffer_line_flat[31 * b +: 31] = line_view[b];

    for (genvar i = 0; i < 8; i++) begin : g_word
      assign poison_effective[b][i] = buffer_poison[b][i] && !(&buffer_mask[b][8 * i +: 8]);
    end
  end

  always_comb begin
    claim_fill_index = '0;
    claim_any_index  = '0;
    for (int b = LINE_BUFFERS - 1; b >= 0; b--) begin
      if (free_fill[b]) begin
        claim_fill_index = index_t'(b);
      end
      if (free_any[b]) begin
        claim_any_index = index_t'(b);
      end
    end
    // write-backs take the reserved buffer first
    if (free_any[RESERVED]) begin
      claim_any_index = index_t'(RESERVED);
    end
  end

  assign claim_fill_ok = |free_fill;
  assign claim_any_ok  = |free_any;

  // Check bits of the line that an install writes, registered for the data stage.
  // The buffer select is registered once for each word, to split its fanout.
  logic [511:0] encode_line;
  logic [7:0]   encode_poison;

  index_t                  encode_buffer [8];

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      encode_buffer[w] <= buffer_pick;
    end
  end
  for (genvar w = 0; w < 8; w++) begin : g_encode_word
    assign encode_line[64 * w +: 64] = buffer_data[encode_buffer[w]][64 * w +: 64];
    assign encode_poison[w]          = poison_effective[encode_buffer[w]][w];
  end

  l2_slice_line_encode u_line_encode (
    .line   (encode_line),
    .poison (encode_poison),
    .check  (compare_check)
  );

  // ---------------------------------------------------------------------------
  // line buffers

  index_t       write_buffer;
  logic         merge_pending;
  index_t       merge_target;

  assign write_buffer = merge_buffer;

  // Posted-write bytes and mask land one edge after the compare. Nothing reads
  // a buffer's data earlier than that after a write's compare. The bytes move on
  // with the compare, because the next write may already be in s1.
  logic         merge_beat;
  logic [255:0] merge_data;
  logic [31:0]  merge_strobes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
    end
    else begin
      merge_pending <= s1_valid && merge_write;
    end
  end

  // loaded by kind, to keep the merge decision off the enable of the data
  always_ff @(posedge clk) begin
    if (s1_valid && s1_kind == OP_WRITE) begin
      merge_target  <= write_buffer;
      merge_beat    <= s1_beat;
      merge_data    <= s1_wdata;
      merge_strobes <= s1_wstrb;
    end
  end

  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_line
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         from_request;
      logic         from_fill;
      logic         from_return;
      logic         whole;
      logic [255:0] return_data;
      logic [31:0]  half_mask;
      logic         enable;
      logic         gated_clk;
      logic [255:0] data_next;
      logic [255:0] data_q;

      assign from_request = merge_pending && merge_target == index_t'(b) && merge_beat == 1'(h);
      assign from_fill    = fill_accept && fill_index == index_t'(b) && fill_beat == 1'(h);
      if (h == 0) begin : g_return0
        assign from_return = return0_valid && return0_target == index_t'(b);
        assign return_data = return0_data;
      end
      else begin : g_return1
        assign from_return = return1_valid && return1_target == index_t'(b);
        assign return_data = return1_data;
      end
      assign whole     = buffer_state[b] == LB_WB_LOAD;
      assign half_mask = buffer_mask[b][32 * h +: 32];
      assign enable    = from_request || from_fill || from_return;

      // Cluster bytes win over fill and array bytes, which only fill the bytes not yet written.
      always_comb begin
        for (int j = 0; j < 32; j++) begin
          if (from_request && merge_strobes[j]) begin
            data_next[8 * j +: 8] = merge_data[8 * j +: 8];
          end
          else if (from_fill && !half_mask[j]) begin
            data_next[8 * j +: 8] = fill_data[8 * j +: 8];
          end
          else if (from_return && (whole || !half_mask[j])) begin
            data_next[8 * j +: 8] = return_data[8 * j +: 8];
          end
          else begin
            data_next[8 * j +: 8] = data_q[8 * j +: 8];
          end
        end
      end

      l2_clock_gate u_gate (
        .clk     (clk),
        .en      (enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_q <= data_next;
      end

      assign buffer_data[b][256 * h +: 256] = data_q;
    end
  end

  logic [63:0] merge_mask_base [LINE_BUFFERS];

  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_merge_base
    assign merge_mask_base[b] = claim_here[b] ? 64'b0 : buffer_mask[b];
  end

  // buffer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        buffer_state[b]  <= LB_FREE;
        buffer_line[b]   <= '0;
        buffer_mask[b]   <= '0;
        buffer_poison[b] <= '0;
        owner_id[b]      <= '0;
        snoop_owner[b]   <= '0;
        pin_way[b]       <= '0;
        fill_beats[b]    <= '0;
        gather_timer[b]  <= '0;
      end
      buffer_dirty  <= '0;
      buffer_full   <= '0;
      owner_valid   <= '0;
      snoop_waiting <= '0;
      pin_valid     <= '0;
      read_sent     <= '0;
      urgent        <= '0;
    end
    else begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        if (buffer_state[b] == LB_GATHER && gather_timer[b] != 3'd4) begin
          gather_timer[b] <= gather_timer[b] + 3'd1;
        end

        if (fill_accept && fill_index == index_t'(b)) begin
          fill_beats[b][fill_beat] <= 1'b1;
          if (fill_beats[b][!fill_beat]) begin
            buffer_state[b] <= LB_READY;
          end
        end

        if (read_send && read_index == index_t'(b)) begin
          read_sent[b] <= 1'b1;
        end

        if (return0_valid && return0_target == index_t'(b)) begin
          buffer_poison[b][3:0] <= return0_double;
        end

        if (return1_valid && return1_target == index_t'(b)) begin
          buffer_poison[b][7:4] <= return1_double;
          buffer_state[b]       <= buffer_state[b] == LB_WB_LOAD ? LB_WB_SEND : LB_READY;
        end

        if (wb_active && wb_index == index_t'(b)) begin
          buffer_state[b] <= LB_WB_ACK;
        end

        if (ack_accept && ack_index == index_t'(b)) begin
          buffer_state[b]  <= LB_FREE;
          pin_valid[b]     <= 1'b0;
          snoop_waiting[b] <= 1'b0;
        end

        // changes of the compare one edge back
        if (change_urgent && change_urgent_index == index_t'(b)) begin
          urgent[b] <= 1'b1;
        end

        if (claim_here[b]) begin
          buffer_state[b]  <= change_claim_state;
          buffer_line[b]   <= change_claim_line;
          buffer_mask[b]   <= '0;
          buffer_full[b]   <= 1'b0;
          buffer_dirty[b]  <= change_claim_state == LB_GATHER;
          buffer_poison[b] <= '0;
          owner_valid[b]   <= change_owner;
          owner_id[b]      <= change_id;
          snoop_waiting[b] <= change_snoop;
          snoop_owner[b]   <= change_id[3:0];
          pin_valid[b]     <= 1'b0;
          read_sent[b]     <= 1'b0;
          fill_beats[b]    <= '0;
          gather_timer[b]  <= '0;
          urgent[b]        <= 1'b0;
        end

        if (commit_here[b]) begin
          buffer_state[b] <= change_commit_state;
          urgent[b]       <= 1'b0;
          if (change_pin) begin
            pin_valid[b] <= 1'b1;
            pin_way[b]   <= change_pin_way;
          end
          if (change_answered) begin
            owner_valid[b] <= 1'b0;
          end
          if (change_commit_state == LB_FETCH) begin
            read_sent[b]  <= 1'b0;
            fill_beats[b] <= '0;
          end
          if (change_commit_state == LB_FREE) begin
            pin_valid[b] <= 1'b0;
          end
        end

        // Posted-write bytes land with the claim of their buffer, so the mask
        // starts from zero then.
        if (merge_pending && merge_target == index_t'(b)) begin
          buffer_mask[b]   <= merge_mask_base[b] | (merge_beat ? {merge_strobes, 32'b0} : {32'b0, merge_strobes});
          // kept as a register to keep the mask's AND off the issue path
          buffer_full[b]   <= &(merge_mask_base[b] | (merge_beat ? {merge_strobes, 32'b0} : {32'b0, merge_strobes}));
          buffer_dirty[b]  <= 1'b1;
          gather_timer[b]  <= '0;
        end
      end
    end
  end

  write_has_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                     s1_valid && s1_kind == OP_WRITE && |s1_wstrb |-> merge_found || s1_claim_valid)
    else $error("posted write with neither a buffer to merge into nor a claimed one");

  // buffer changes of the compare, written on the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_claim  <= 1'b0;
      change_commit <= 1'b0;
      change_urgent <= 1'b0;
    end
    else begin
      change_claim  <= claim_use;
      change_commit <= commit_update;
      change_urgent <= s1_valid && urgent_set && wait_push;
    end
  end

  always_ff @(posedge clk) begin
    change_claim_index  <= s1_claim;
    change_claim_state  <= claim_state;
    change_request_line <= s1_line;
    change_from_row     <= claim_from_row;
    change_owner        <= claim_owner;
    change_snoop        <= claim_snoop;
    change_id           <= s1_id;
    change_commit_index <= s1_buffer;
    change_commit_state <= commit_state;
    change_pin          <= commit_pin;
    change_pin_way      <= commit_pin_way;
    change_answered     <= commit_answered;
    change_urgent_index <= match_index;
  end

endmodule
