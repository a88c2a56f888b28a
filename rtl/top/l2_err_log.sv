// Corrected-error log: counts per way, recent events, dropped fills and lost events

// Every slice may report one event a cycle, so all eight are taken in the same cycle.
// Kinds 0 to 4 count toward their way, saturating at 255, and a count that reaches the
// threshold raises that way's quarantine request. Every event enters a ring of eight,
// in slice order within a cycle, and overwrites the oldest entry when the ring is full.
module l2_err_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [7:0]   threshold,
  input  logic [7:0]   slice_event_valid,
  input  logic [23:0]  slice_event_kind,
  input  logic [23:0]  slice_event_way,
  input  logic [47:0]  slice_event_set,
  input  logic [5:0]   count_index,
  output logic [7:0]   count_value,
  input  logic         event_pop,
  output logic [31:0]  event_head,
  output logic [15:0]  dropped_fills,
  output logic [15:0]  lost_events,
  output logic [63:0]  threshold_hit
);

  import l2_pkg::*;

  // Events pass two registers, one on the way from the slice and one beside the log,
  // because the outer slices lie four slices from the middle.
  logic [7:0]  staged_valid;
  logic [23:0] staged_kind;
  logic [23:0] staged_way;
  logic [47:0] staged_set;
  logic [7:0]  event_valid;
  logic [23:0] event_kind;
  logic [23:0] event_way;
  logic [47:0] event_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 8'd0;
      event_valid  <= 8'd0;
    end
    else begin
      staged_valid <= slice_event_valid;
      event_valid  <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_kind <= slice_event_kind;
    staged_way  <= slice_event_way;
    staged_set  <= slice_event_set;
    event_kind  <= staged_kind;
    event_way   <= staged_way;
    event_set   <= staged_set;
  end

  // ---------------------------------------------------------------------------
  // counts per way

  logic [7:0] counts [64];

  // A slice reports one event a cycle, so one incrementer serves its eight ways. The
  // new count is compared with the threshold a cycle later.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic       counted;
    logic [2:0] way;
    logic [7:0] current;
    logic [7:0] plus;
    logic       bumped;
    logic [2:0] bumped_way;
    logic [7:0] bumped_count;

    assign counted      = event_valid[slice] && event_kind[3*slice +: 3] <= ERR_STATE_PAR;
    assign way          = event_way[3*slice +: 3];
    assign current      = counts[8*slice + int'(way)];
    assign plus         = current + {7'd0, current != 8'hFF};
    assign bumped_count = counts[8*slice + int'(bumped_way)];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        bumped     <= 1'b0;
        bumped_way <= 3'd0;
      end
      else begin
        bumped     <= counted;
        bumped_way <= way;
      end
    end

    for (genvar index = 0; index < 8; index++) begin : g_way
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          counts[8*slice + index]        <= 8'd0;
          threshold_hit[8*slice + index] <= 1'b0;
        end
        else begin
          if (counted && way == 3'(index)) begin
            counts[8*slice + index] <= plus;
          end
          threshold_hit[8*slice + index] <= bumped && bumped_way == 3'(index) && threshold != 8'd0
                                            && bumped_count >= threshold;
        end
      end
    end
  end

  assign count_value = counts[count_index];

  // ---------------------------------------------------------------------------
  // dropped fills

  logic [3:0]  drop_events;
  logic [3:0]  drop_count;
  logic [16:0] drop_sum;

  always_comb begin
    drop_events = 4'd0;
    for (int slice = 0; slice < 8; slice++) begin
      if (event_valid[slice] && event_kind[3*slice +: 3] == ERR_FILL_DROP) begin
        drop_events = drop_events + 4'd1;
      end
    end
  end

  // The drops of a cycle are counted first and added, saturating, in the next one.
  assign drop_sum = {1'b0, dropped_fills} + {13'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drop_count    <= 4'd0;
      dropped_fills <= 16'd0;
    end
    else begin
      drop_count    <= drop_events;
      dropped_fills <= drop_sum[15:0] | {16{drop_sum[16]}};
    end
  end

  // ---------------------------------------------------------------------------
  // events lost in the slices' queues

  // A slice reports the events that its queue could not take as one event whose
  // way and set fields hold their number. Each half of the slices is summed first,
  // and the two sums are added, saturating, in the next cycle.
  logic [10:0] lost_arrivals [2];
  logic [10:0] lost_half [2];
  logic [16:0] lost_total;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      lost_arrivals[half] = 11'd0;
      for (int slice = 4 * half; slice < 4 * half + 4; slice++) begin
        if (event_valid[slice] && event_kind[3*slice +: 3] == ERR_LOST) begin
          lost_arrivals[half] = lost_arrivals[half] + {2'd0, event_way[3*slice +: 3], event_set[6*slice +: 6]};
        end
      end
    end
  end

  assign lost_total = {1'b0, lost_events} + {6'd0, lost_half[0]} + {6'd0, lost_half[1]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lost_half[0] <= 11'd0;
      lost_half[1] <= 11'd0;
      lost_events  <= 16'd0;
    end
    else begin
      lost_half[0] <= lost_arrivals[0];
      lost_half[1] <= lost_arrivals[1];
      lost_events  <= lost_total[15:0] | {16{lost_total[16]}};
    end
  end

  // ---------------------------------------------------------------------------
  // ring of recent events: kind, slice, way, set

  logic [14:0] ring [8];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  fill_level;
  logic [3:0]  arrivals;
  logic [2:0]  offset [8];
  logic        popping;
  logic [4:0]  level_sum;

  // Each event's place among the arrivals of its cycle is counted before the input
  // register, to keep the count off the path into the ring.
  logic [2:0] offset_next [8];
  logic [3:0] arrivals_next;

  always_comb begin
    logic [3:0] seen;
    seen = 4'd0;
    for (int slice = 0; slice < 8; slice++) begin
      offset_next[slice] = seen[2:0];
      seen               = seen + {3'd0, staged_valid[slice]};
    end
    arrivals_next = seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals <= 4'd0;
    end
    else begin
      arrivals <= arrivals_next;
    end
  end

  always_ff @(posedge clk) begin
    offset <= offset_next;
  end

  assign popping   = event_pop && fill_level != 4'd0;
  assign level_sum = {1'b0, fill_level} - {4'd0, popping} + {1'b0, arrivals};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head       <= 3'd0;
      tail       <= 3'd0;
      fill_level <= 4'd0;
    end
    else begin
      tail <= tail + arrivals[2:0];
      if (level_sum > 5'd8) begin
        fill_level <= 4'd8;
        head       <= tail + arrivals[2:0];
      end
      else begin
        fill_level <= level_sum[3:0];
        head       <= head + {2'd0, popping};
      end
    end
  end

  // Arrivals of one cycle land on distinct entries, so their order in the loop is free.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (event_valid[slice]) begin
        ring[tail + offset[slice]] <= {event_kind[3*slice +: 3], 3'(slice), event_way[3*slice +: 3],
                                       event_set[6*slice +: 6]};
      end
    end
  end

  always_comb begin
    logic [14:0] oldest;
    oldest     = ring[head];
    event_head = 32'd0;
    if (fill_level != 4'd0) begin
      event_head[31]    = 1'b1;
      event_head[18:16] = oldest[14:12];
      event_head[14:12] = oldest[11:9];
      event_head[10:8]  = oldest[8:6];
      event_head[5:0]   = oldest[5:0];
    end
  end

endmodule
