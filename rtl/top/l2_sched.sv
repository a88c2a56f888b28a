// Test scheduler, quarantine table and the command channel to the slices

// One command is in flight in the whole cache at a time, except PRODTEST, which goes to
// all eight slices at once. When enabled, the scheduler walks the ranges of every slice
// in turn with LOCK, DRAIN, MARCH and RELEASE and waits SCHED_GAP cycles after each,
// and it starts evacuations and production test only between ranges. Every way that
// enters the quarantine table outside production test is evacuated. Commands and the
// quarantine mask reach the slices through registers of their own, so that no path
// runs from the scheduler to a slice in one cycle.
module l2_sched (
  input  logic         clk,
  input  logic         rst_n,

  // registers
  input  logic         sched_enable,
  input  logic [31:0]  sched_gap,
  input  logic         prod_start,
  input  logic [63:0]  quarantine_write,
  input  logic [63:0]  threshold_hit,
  output logic [63:0]  quarantine,
  output logic [63:0]  march_fail,
  output logic         sched_busy,
  output logic [2:0]   sched_slice,
  output logic [2:0]   sched_range,
  output logic         prod_busy,
  output logic         prod_done,
  output logic         init_done,

  // slices, command fields once for each half of the row
  output logic [7:0]   cmd_valid,
  input  logic [7:0]   cmd_ready,
  output logic [5:0]   cmd_op,
  output logic [5:0]   cmd_range,
  output logic [5:0]   cmd_way,
  output logic [63:0]  slice_qmask,
  input  logic [7:0]   slice_done,
  input  logic [63:0]  slice_march_fail
);

  import l2_pkg::*;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOCK,
    PHASE_DRAIN,
    PHASE_MARCH,
    PHASE_RELEASE,
    PHASE_EVACUATE,
    PHASE_PRODTEST
  } phase_t;

  phase_t      phase;
  logic [2:0]  op;
  logic [2:0]  range_index;
  logic [2:0]  way;
  logic [7:0]  launch;
  logic        cmd_active;
  logic [7:0]  cmd_target;
  logic [7:0]  cmd_sent;
  logic [7:0]  cmd_finished;
  logic        cmd_complete;
  logic [7:0]  done_seen;
  logic [63:0] fail_seen;
  logic [15:0] gap_high;
  logic [15:0] gap_low;
  logic        gap_over;
  logic        prod_pending;
  logic [63:0] evacuate_pending;
  logic [5:0]  evacuate_search;
  logic [5:0]  evacuate_index;
  logic [5:0]  evacuate_current;
  logic        evacuate_any;
  logic [7:0]  init_seen;
  logic        between_ranges;

  // done and results, registered beside the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 8'd0;
    end
    else begin
      done_seen <= slice_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_seen <= slice_march_fail;
  end

  // Slices hold ctl_cmd_ready low until their init walk has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 8'd0;
    end
    else begin
      init_seen <= init_seen | cmd_ready;
    end
  end

  assign init_done = &init_seen;

  // ---------------------------------------------------------------------------
  // command channel

  // A command goes into its slice's command register, which holds it until the slice
  // takes it. The scheduler waits for done anyway, so it counts the command as sent.
  assign launch       = {8{cmd_active}} & cmd_target & ~cmd_sent;
  assign cmd_complete = cmd_active && ((cmd_finished | (done_seen & cmd_sent)) & cmd_target) == cmd_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 8'd0;
    end
    else begin
      cmd_valid <= launch | (cmd_valid & ~cmd_ready);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_fields
    always_ff @(posedge clk) begin
      if (|launch[4*half +: 4]) begin
        cmd_op[3*half +: 3]    <= op;
        cmd_range[3*half +: 3] <= range_index;
        cmd_way[3*half +: 3]   <= way;
      end
    end
  end

  // Lowest pending evacuation, registered because the search is long. The choice is
  // used only while its bit is still pending, so a stale one costs a cycle.
  always_comb begin
    evacuate_search = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (evacuate_pending[index]) begin
        evacuate_search = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evacuate_index <= 6'd0;
    end
    else begin
      evacuate_index <= evacuate_search;
    end
  end

  assign evacuate_any = evacuate_pending[evacuate_index];
  assign gap_over     = gap_high == 16'd0 && gap_low == 16'd0;

  // A new command can start here without cutting into a range under test.
  assign between_ranges = !cmd_active && (phase == PHASE_IDLE || phase == PHASE_EVACUATE || phase == PHASE_PRODTEST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      cmd_active       <= 1'b0;
      cmd_target       <= 8'd0;
      cmd_sent         <= 8'd0;
      cmd_finished     <= 8'd0;
      op               <= CMD_LOCK;
      range_index      <= 3'd0;
      way              <= 3'd0;
      evacuate_current <= 6'd0;
      sched_slice      <= 3'd0;
      sched_range      <= 3'd0;
      gap_high         <= 16'd0;
      gap_low          <= 16'd0;
      prod_done        <= 1'b0;
    end
    else if (cmd_active) begin
      cmd_sent     <= cmd_sent | launch;
      cmd_finished <= cmd_finished | (done_seen & cmd_sent);
      if (cmd_complete) begin
        cmd_active <= 1'b0;
        if (phase == PHASE_PRODTEST) begin
          prod_done <= 1'b1;
        end
      end
    end
    else begin
      // The gap counts down in two halves, so that no borrow runs through 32 bits.
      if (gap_low != 16'd0) begin
        gap_low <= gap_low - 16'd1;
      end
      else if (gap_high != 16'd0) begin
        gap_high <= gap_high - 16'd1;
        gap_low  <= 16'hFFFF;
      end
      cmd_sent     <= 8'd0;
      cmd_finished <= 8'd0;
      case (phase)
        PHASE_LOCK: begin
          phase      <= PHASE_DRAIN;
          cmd_active <= 1'b1;
          op         <= CMD_DRAIN;
        end
        PHASE_DRAIN: begin
          phase      <= PHASE_MARCH;
          cmd_active <= 1'b1;
          op         <= CMD_MARCH;
        end
        PHASE_MARCH: begin
          phase      <= PHASE_RELEASE;
          cmd_active <= 1'b1;
          op         <= CMD_RELEASE;
        end
        PHASE_RELEASE: begin
          phase       <= PHASE_IDLE;
          gap_high    <= sched_gap[31:16];
          gap_low     <= sched_gap[15:0];
          sched_range <= sched_range + 3'd1;
          if (sched_range == 3'd7) begin
            sched_slice <= sched_slice + 3'd1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          if (prod_pending) begin
            phase      <= PHASE_PRODTEST;
            cmd_active <= 1'b1;
            cmd_target <= 8'hFF;
            op         <= CMD_PRODTEST;
            prod_done  <= 1'b0;
          end
          else if (evacuate_any) begin
            phase            <= PHASE_EVACUATE;
            cmd_active       <= 1'b1;
            cmd_target       <= 8'd1 << evacuate_index[5:3];
            op               <= CMD_EVACUATE;
            way              <= evacuate_index[2:0];
            evacuate_current <= evacuate_index;
          end
          else if (sched_enable && gap_over) begin
            phase       <= PHASE_LOCK;
            cmd_active  <= 1'b1;
            cmd_target  <= 8'd1 << sched_slice;
            op          <= CMD_LOCK;
            range_index <= sched_range;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // production test request

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_pending <= 1'b0;
    end
    else if (prod_start && !prod_busy) begin
      prod_pending <= 1'b1;
    end
    else if (between_ranges) begin
      prod_pending <= 1'b0;
    end
  end

  assign prod_busy  = prod_pending || (phase == PHASE_PRODTEST && cmd_active);
  assign sched_busy = phase == PHASE_LOCK || phase == PHASE_DRAIN || phase == PHASE_MARCH
                      || phase == PHASE_RELEASE;

  // ---------------------------------------------------------------------------
  // quarantine table and March results

  logic [63:0] march_new;
  logic [63:0] evacuate_new;
  logic [63:0] evacuate_done;
  logic        march_result;

  assign march_result = cmd_active && (op == CMD_MARCH || op == CMD_PRODTEST);

  for (genvar slice = 0; slice < 8; slice++) begin : g_result
    assign march_new[8*slice +: 8] = (march_result && done_seen[slice] && cmd_sent[slice] && cmd_target[slice])
                                     ? fail_seen[8*slice +: 8] : 8'd0;
  end

  // Production test reinitializes every set, so the ways that fail it hold no line.
  assign evacuate_new  = ((op == CMD_MARCH) ? march_new : 64'd0) | quarantine_write | threshold_hit;
  assign evacuate_done = (cmd_complete && phase == PHASE_EVACUATE) ? (64'd1 << evacuate_current) : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine       <= 64'd0;
      march_fail       <= 64'd0;
      evacuate_pending <= 64'd0;
    end
    else begin
      quarantine       <= quarantine | march_new | quarantine_write | threshold_hit;
      march_fail       <= march_fail | march_new;
      evacuate_pending <= (evacuate_pending & ~evacuate_done) | (evacuate_new & ~quarantine);
    end
  end

  // The mask reaches a slice a cycle after the table, never later than an EVACUATE
  // that the new bit starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_qmask <= 64'd0;
    end
    else begin
      slice_qmask <= quarantine;
    end
  end

endmodule
