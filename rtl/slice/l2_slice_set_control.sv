// Set locking, allocation masks and March of the slice
//
// Commands of the test scheduler lock a range of sets, drain or evacuate it, run
// March on it and release it, and the sets under test are looked up here for the
// arbiter. The masks that keep allocation off quarantined and pinned ways and off
// locked sets are built here, and so are the new state and tag rows of the data
// stage with their pseudo-LRU bits. The init walk clears the macros after reset.

module l2_slice_set_control
  import l2_pkg::*;
  import l2_slice_pkg::*;
#(
  parameter int LINE_BUFFERS = 2,
  parameter type stage_t = logic,
  parameter type late_t = logic
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ctl_cmd_valid,
  input  logic [2:0]              ctl_cmd_op,
  input  logic [2:0]              ctl_cmd_range,
  input  logic [2:0]              ctl_cmd_way,
  input  logic [7:0]              ctl_qmask,
  input  logic                    march_grant,
  input  logic [LINE_BUFFERS-1:0] buffer_busy,
  input  logic                    s1_valid,
  input  op_t                     s1_kind,
  input  logic [5:0]              s1_set,
  input  logic                    s1_forced,
  input  logic                    s1_march_write,
  input  logic                    s1_march_value,
  input  logic [7:0]              s1_march_row,
  input  logic                    s1_march_tagstate,
  input  op_t                     issue_kind,
  input  stage_t                  s2,
  input  late_t                   s3,
  input  logic [3:0]              rsp_count,
  input  logic [255:0]            tag_rdata,
  input  logic [63:0]             state_rdata,
  input  logic [30:0]             line_view [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0] pin_view,
  input  logic [2:0]              pin_way_view [LINE_BUFFERS],
  input  logic                    walk_drain,
  input  logic                    step_skip,
  input  logic                    step_done,
  input  logic [127:0]            data_rdata_b0_h0,
  input  logic [127:0]            data_rdata_b0_h1,
  input  logic [127:0]            data_rdata_b1_h0,
  input  logic [127:0]            data_rdata_b1_h1,
  input  logic [127:0]            data_rdata_b2_h0,
  input  logic [127:0]            data_rdata_b2_h1,
  input  logic [127:0]            data_rdata_b3_h0,
  input  logic [127:0]            data_rdata_b3_h1,
  input  logic [63:0]             check_rdata_h0,
  input  logic [63:0]             check_rdata_h1,
  output logic                    ctl_cmd_ready,
  output logic                    ctl_done,
  output logic [7:0]              ctl_march_fail,
  output logic                    init_active,
  output logic                    init_done,
  output logic [5:0]              init_set,
  output logic [2:0]              cmd_op_in,
  output logic                    cmd_accept,
  output logic                    cmd_active,
  output logic [2:0]              cmd_op,
  output logic [2:0]              cmd_range,
  output logic [2:0]              cmd_way,
  output logic [5:0]              walk_index,
  output logic                    prodtest_active,
  output logic                    march_turn,
  output logic                    march_busy,
  output logic                    march_op_valid,
  output logic                    march_op_write,
  output logic                    march_op_value,
  output logic [7:0]              march_op_row,
  output logic                    march_op_tagstate,
  output logic                    march_op_reinit,
  output logic [63:0]             s2_state_row,
  output logic [255:0]            s2_tag_row,
  output logic [7:0]              quarantine,
  output logic [63:0]             under_test,
  output logic [7:0]              pinned,
  output logic                    allocatable
);

  logic                    lock_valid;
  logic [2:0]              lock_range;
  logic [7:0]              under_test_bits;

  // ---------------------------------------------------------------------------
  // set lock and test

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine <= '0;
    end
    else begin
      quarantine <= ctl_qmask;
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_under_test
    assign under_test[s] = prodtest_active || (lock_valid && lock_range == 3'(s / 8) && under_test_bits[s % 8]);
  end

  // allocation masks
  always_comb begin
    pinned = '0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (pin_view[b] && buffer_busy[b] && line_view[b][5:0] == s1_set) begin
        pinned[pin_way_view[b]] = 1'b1;
      end
    end
  end

  assign allocatable = !(lock_valid && s1_set[5:3] == lock_range) && !s1_forced;

  logic [6:0]              s2_lru_next;

  // New rows of the operation at the data stage. They are built here rather than
  // at compare to keep the pseudo-LRU update off the compare path, and the next
  // operation takes them through the bypass.
  l2_plru_update u_lru_update (
    .bits (s2.lru_bits),
    .way  (s2.way),
    .next (s2_lru_next)
  );

  always_comb begin
    s2_state_row = {32'b0, s2.state_old};
    // Select the way with a loop constant. Yosys turns a write to a part-select at a
    // variable index into a select that starts below bit 0, which Verilator then
    // evaluates wrongly in the synthesized netlist.
    for (int w = 0; w < WAYS; w++) begin
      if (s2.field_update && s2.way == 3'(w)) begin
        s2_state_row[STATE_FIELD_W * w +: STATE_FIELD_W] = {^s2.field_state, s2.field_state};
      end
    end
    if (s2.lru_touch) begin
      s2_state_row[LRU_LSB +: LRU_W] = s2_lru_next;
      s2_state_row[LRU_PARITY]       = ^s2_lru_next;
    end
    else if (s2.lru_repair) begin
      s2_state_row[LRU_PARITY:LRU_LSB] = '0;
    end
    s2_tag_row = s2.tag_row;
    for (int w = 0; w < WAYS; w++) begin
      if (s2.tag_replace && s2.way == 3'(w)) begin
        s2_tag_row[TAG_CODE_W * w +: TAG_CODE_W] = s2.tag_code;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // commands, lock, drain and evacuation

  logic                    cmd_valid_in;
  logic                    cmd_ready_in;
  logic [2:0]              cmd_range_in;
  logic [2:0]              cmd_way_in;
  logic                    march_started;
  logic                    march_start;
  logic                    march_done;
  logic [7:0]              march_fail;

  logic       walk_advance;
  logic       walk_last;
  logic       prodtest_quiet;

  // Command inputs are registered at the pins, so a transfer is seen one edge
  // late. Ready is high at most every second cycle, which leaves that edge to
  // take the command before ready can rise again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_in <= 1'b0;
      cmd_ready_in <= 1'b0;
    end
    else begin
      cmd_valid_in <= ctl_cmd_valid;
      cmd_ready_in <= ctl_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_in    <= ctl_cmd_op;
    cmd_range_in <= ctl_cmd_range;
    cmd_way_in   <= ctl_cmd_way;
  end

  assign cmd_accept     = cmd_valid_in && cmd_ready_in;
  assign walk_advance   = step_skip || (s1_valid && s1_kind == OP_STEP && step_done);
  assign walk_last      = walk_index == 6'd63;
  assign prodtest_quiet = rsp_count == '0 && !s1_valid && !s2.valid && !s3.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_active      <= 1'b0;
      cmd_op          <= '0;
      cmd_range       <= '0;
      cmd_way         <= '0;
      lock_valid      <= 1'b0;
      lock_range      <= '0;
      under_test_bits <= '0;
      walk_index      <= '0;
      march_started   <= 1'b0;
      march_start     <= 1'b0;
      prodtest_active <= 1'b0;
      ctl_done        <= 1'b0;
      ctl_march_fail  <= '0;
      ctl_cmd_ready   <= 1'b0;
    end
    else begin
      ctl_done    <= 1'b0;
      march_start <= 1'b0;

      if (cmd_accept) begin
        cmd_active    <= 1'b1;
        cmd_op        <= cmd_op_in;
        cmd_range     <= cmd_range_in;
        cmd_way       <= cmd_way_in;
        walk_index    <= '0;
        march_started <= 1'b0;
      end
      else if (cmd_active) begin
        case (cmd_op)
          CMD_LOCK: begin
            lock_valid      <= 1'b1;
            lock_range      <= cmd_range;
            under_test_bits <= '0;
            cmd_active      <= 1'b0;
            ctl_done        <= 1'b1;
          end

          CMD_RELEASE: begin
            lock_valid      <= 1'b0;
            under_test_bits <= '0;
            cmd_active      <= 1'b0;
            ctl_done        <= 1'b1;
          end

          CMD_DRAIN, CMD_EVACUATE: begin
            if (walk_advance) begin
              walk_index <= walk_index + 6'd1;
              if (walk_drain && walk_index[2:0] == 3'd7) begin
                under_test_bits[walk_index[5:3]] <= 1'b1;
              end
              if (walk_last) begin
                cmd_active <= 1'b0;
                ctl_done   <= 1'b1;
              end
            end
          end

          CMD_MARCH: begin
            if (!march_started) begin
              march_started <= 1'b1;
              march_start   <= 1'b1;
            end
            else if (march_done) begin
              cmd_active     <= 1'b0;
              ctl_done       <= 1'b1;
              ctl_march_fail <= march_fail;
            end
          end

          CMD_PRODTEST: begin
            if (!march_started && prodtest_quiet) begin
              march_started   <= 1'b1;
              march_start     <= 1'b1;
              prodtest_active <= 1'b1;
            end
            else if (march_started && march_done) begin
              prodtest_active <= 1'b0;
              cmd_active      <= 1'b0;
              ctl_done        <= 1'b1;
              ctl_march_fail  <= march_fail;
            end
          end

          default: begin
            cmd_active <= 1'b0;
            ctl_done   <= 1'b1;
          end
        endcase
      end

      ctl_cmd_ready <= init_done && !cmd_active && !cmd_accept && !ctl_cmd_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // init walk

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_done   <= 1'b0;
      init_set    <= '0;
    end
    else if (init_active) begin
      init_set <= init_set + 6'd1;
      if (init_set == 6'd63) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // March

  // A MARCH command that starts while a read issues takes the next slot, in which no
  // read can issue anyway. With the other phase every March slot would fall on a slot
  // of the read stream, and the stream would lose a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_turn <= 1'b0;
    end
    else begin
      march_turn <= march_busy ? !march_turn : march_start && issue_kind == OP_READ;
    end
  end

  logic         ts_check;
  logic         ts_fail_valid;
  logic [7:0]   ts_fail;
  logic         dat_fail_valid;
  logic [7:0]   dat_fail;
  logic [1:0]   ts_delay_valid;
  logic [7:0]   ts_delay_fail [2];

  assign ts_check = s1_valid && s1_kind == OP_MARCH && s1_march_tagstate && !s1_march_write;

  l2_march u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (march_start),
    .full        (cmd_op == CMD_PRODTEST),
    .range       (cmd_range),
    .op_grant    (march_grant),
    .res_valid   (dat_fail_valid),
    .res_fail    (dat_fail | (ts_delay_valid[1] ? ts_delay_fail[1] : 8'h00)),
    .busy        (march_busy),
    .op_valid    (march_op_valid),
    .op_write    (march_op_write),
    .op_value    (march_op_value),
    .op_row      (march_op_row),
    .op_tagstate (march_op_tagstate),
    .op_reinit   (march_op_reinit),
    .done        (march_done),
    .fail        (march_fail)
  );

  l2_march_check u_march_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_valid       (ts_check),
    .ts_value       (s1_march_value),
    .ts_set         (s1_march_row[7:2]),
    .tag_rdata      (tag_rdata),
    .state_rdata    (state_rdata),
    .dat_valid      (s3.valid && s3.march && !s3.march_write),
    .dat_value      (s3.march_value),
    .dat_row        (s3.march_row),
    .data_rdata     ({data_rdata_b3_h1, data_rdata_b3_h0, data_rdata_b2_h1, data_rdata_b2_h0,
                      data_rdata_b1_h1, data_rdata_b1_h0, data_rdata_b0_h1, data_rdata_b0_h0}),
    .check_rdata    ({check_rdata_h1, check_rdata_h0}),
    .ts_fail_valid  (ts_fail_valid),
    .ts_fail        (ts_fail),
    .dat_fail_valid (dat_fail_valid),
    .dat_fail       (dat_fail)
  );

  // tag and state results wait two cycles for the data result of the same step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_delay_valid   <= '0;
      ts_delay_fail[0] <= '0;
      ts_delay_fail[1] <= '0;
    end
    else begin
      ts_delay_valid   <= {ts_delay_valid[0], ts_fail_valid};
      ts_delay_fail[0] <= ts_fail;
      ts_delay_fail[1] <= ts_delay_fail[0];
    end
  end

endmodule
