// Slice of Monchiquite-L2
//
// One pipeline issues an operation a cycle: cluster requests, snoops, line-buffer
// commits and installs, drain and evacuation steps, March steps and corrected-tag
// write-backs. Tag and state rows are read at issue and compared on the next edge,
// with bypasses of the rows that the two operations ahead have not written yet, and
// the data and check macros are accessed on the edge after that. Line buffers at
// the south end gather posted writes, wait for fills and hold write-backs. The
// compare's changes to them are written one edge later and bypassed until then, and
// a read or snoop that meets a busy buffer waits in a small queue, not the pipeline.

// The bench's runs at other line-buffer counts set this define, since a bench may
// not override a parameter of the design.
`ifndef L2_SLICE_LINE_BUFFERS
`define L2_SLICE_LINE_BUFFERS 2
`endif

module l2_slice
  import l2_pkg::*;
  import l2_slice_pkg::*;
#(
  parameter int LINE_BUFFERS = `L2_SLICE_LINE_BUFFERS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cl_req_valid,
  output logic         cl_req_ready,
  input  logic [5:0]   cl_req_id,
  input  logic         cl_req_write,
  input  logic [30:0]  cl_req_line,
  input  logic         cl_req_beat,
  input  logic [255:0] cl_req_wdata,
  input  logic [31:0]  cl_req_wstrb,

  output logic         cl_rsp_valid,
  input  logic         cl_rsp_ready,
  output logic [5:0]   cl_rsp_id,
  output logic         cl_rsp_beat,
  output logic [255:0] cl_rsp_data,
  output logic         cl_rsp_error,
  output logic         cl_rsp_test,

  input  logic         cl_snp_req_valid,
  output logic         cl_snp_req_ready,
  input  logic [3:0]   cl_snp_req_id,
  input  logic [30:0]  cl_snp_req_line,
  input  logic         cl_snp_req_inv,
  output logic         cl_snp_rsp_valid,
  input  logic         cl_snp_rsp_ready,
  output logic [3:0]   cl_snp_rsp_id,
  output logic         cl_snp_rsp_hit,
  output logic         cl_snp_rsp_dirty,

  output logic         mem_rd_valid,
  output logic [2:0]   mem_rd_id,
  output logic [30:0]  mem_rd_line,
  input  logic         mem_rd_credit,
  input  logic         mem_fill_valid,
  input  logic [2:0]   mem_fill_id,
  input  logic         mem_fill_beat,
  input  logic [255:0] mem_fill_data,
  output logic         mem_wb_valid,
  output logic [2:0]   mem_wb_id,
  output logic         mem_wb_beat,
  output logic [30:0]  mem_wb_line,
  output logic [255:0] mem_wb_data,
  output logic [3:0]   mem_wb_poison,
  input  logic         mem_wb_credit,
  input  logic         mem_wb_ack,
  input  logic [2:0]   mem_wb_ack_id,

  input  logic         ctl_cmd_valid,
  output logic         ctl_cmd_ready,
  input  logic [2:0]   ctl_cmd_op,
  input  logic [2:0]   ctl_cmd_range,
  input  logic [2:0]   ctl_cmd_way,
  output logic         ctl_done,
  output logic [7:0]   ctl_march_fail,
  input  logic [7:0]   ctl_qmask,
  output logic         ctl_err_valid,
  output logic [2:0]   ctl_err_kind,
  output logic [2:0]   ctl_err_way,
  output logic [5:0]   ctl_err_set,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Simulation only: the assertions below judge this slice once its reset has acted.
  // From power-up its registers hold any value until the first edge with rst_n low,
  // and at the top the slice's rst_n comes from a register that starts at any value
  // too. The flag has no load but the assertions, so synthesis keeps nothing of it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  localparam int RSP_BEATS     = 7;
  localparam int WAIT_ENTRIES  = 5;
  localparam int READ_WAITS    = 4;
  localparam int SNOOP_ENTRIES = 4;
  localparam int INDEX_W       = $clog2(LINE_BUFFERS);

  typedef logic [INDEX_W-1:0] index_t;

  // compare result on its way through the data stage
  typedef struct packed {
    logic         valid;
    logic         march;
    logic         march_write;
    logic         march_value;
    logic [7:0]   march_row;
    logic [5:0]   set;
    logic [2:0]   way;
    logic         state_we;
    logic [31:0]  state_old;
    logic         field_update;
    logic [1:0]   field_state;
    logic         lru_touch;
    logic         lru_repair;
    logic [6:0]   lru_bits;
    logic         tag_we;
    logic [255:0] tag_row;
    logic         tag_replace;
    logic [31:0]  tag_code;
    logic         data_en;
    logic         data_we;
    logic [63:0]  write_check;
    index_t       buffer;
    logic         from_buffer;
    logic         response;
    logic [5:0]   id;
    logic         to_buffer;
    index_t       target;
    logic         data_event;
  } stage_t;

  // the same after the data stage, with its rows built
  typedef struct packed {
    logic         valid;
    logic         march;
    logic         march_write;
    logic         march_value;
    logic [7:0]   march_row;
    logic [5:0]   set;
    logic [2:0]   way;
    logic [31:0]  state_row;
    logic         tag_we;
    logic [255:0] tag_row;
    logic         data_en;
    logic         data_we;
    index_t       buffer;
    logic         from_buffer;
    logic         response;
    logic [5:0]   id;
    logic         to_buffer;
    index_t       target;
    logic         data_event;
  } late_t;

  // macro read data
  logic [255:0]            tag_rdata;
  logic [63:0]             state_rdata;
  logic [127:0]            data_rdata_b0_h0;
  logic [127:0]            data_rdata_b0_h1;
  logic [127:0]            data_rdata_b1_h0;
  logic [127:0]            data_rdata_b1_h1;
  logic [127:0]            data_rdata_b2_h0;
  logic [127:0]            data_rdata_b2_h1;
  logic [127:0]            data_rdata_b3_h0;
  logic [127:0]            data_rdata_b3_h1;
  logic [63:0]             check_rdata_h0;
  logic [63:0]             check_rdata_h1;

  // request pipeline
  logic                    march_grant;
  logic                    s1_valid;
  op_t                     s1_kind;
  logic [30:0]             s1_line;
  logic [5:0]              s1_set;
  logic [5:0]              s1_id;
  logic                    s1_beat;
  logic [255:0]            s1_wdata;
  logic [31:0]             s1_wstrb;
  index_t                  s1_buffer;
  logic                    s1_claim_valid;
  index_t                  s1_claim;
  logic                    s1_forced;
  logic                    s1_march_write;
  logic                    s1_march_value;
  logic [7:0]              s1_march_row;
  logic                    s1_march_tagstate;
  stage_t                  s2;
  late_t                   s3;
  index_t                  buffer_pick;
  logic                    walk_drain;
  logic                    step_skip;
  op_t                     issue_kind;
  logic                    issue_response;
  logic                    tag_en;
  logic                    tag_we;
  logic [5:0]              tag_addr;
  logic [255:0]            tag_wdata;
  logic                    state_ren;
  logic [5:0]              state_raddr;
  logic                    state_wen;
  logic [5:0]              state_waddr;
  logic [63:0]             state_wdata;
  logic                    tag_event_valid;
  logic [2:0]              tag_event_kind;
  logic [2:0]              tag_event_way;
  logic                    state_event_valid;
  logic [2:0]              state_event_kind;
  logic [2:0]              state_event_way;
  logic                    lookup;
  index_t                  match_index;
  logic                    merge_found;
  logic                    rsp_release;
  logic                    wait_push;
  logic                    claim_use;
  buffer_state_t           claim_state;
  logic                    claim_from_row;
  logic                    claim_owner;
  logic                    claim_snoop;
  logic                    commit_update;
  buffer_state_t           commit_state;
  logic                    commit_pin;
  logic [2:0]              commit_pin_way;
  logic                    commit_answered;
  logic                    merge_write;
  index_t                  merge_buffer;
  logic                    urgent_set;
  logic                    snoop_reply;
  logic                    snoop_reply_hit;
  logic                    snoop_settled;
  logic                    step_done;

  // set control, commands and March
  logic                    init_active;
  logic                    init_done;
  logic [5:0]              init_set;
  logic [2:0]              cmd_op_in;
  logic                    cmd_accept;
  logic                    cmd_active;
  logic [2:0]              cmd_op;
  logic [2:0]              cmd_range;
  logic [2:0]              cmd_way;
  logic [5:0]              walk_index;
  logic                    prodtest_active;
  logic                    march_turn;
  logic                    march_busy;
  logic                    march_op_valid;
  logic                    march_op_write;
  logic                    march_op_value;
  logic [7:0]              march_op_row;
  logic                    march_op_tagstate;
  logic                    march_op_reinit;
  logic [63:0]             s2_state_row;
  logic [255:0]            s2_tag_row;
  logic [7:0]              quarantine;
  logic [63:0]             under_test;
  logic [7:0]              pinned;
  logic                    allocatable;

  // line buffers
  buffer_state_t           buffer_state [LINE_BUFFERS];
  logic [30:0]             buffer_line [LINE_BUFFERS];
  logic [7:0]              poison_effective [LINE_BUFFERS];
  logic [511:0]            buffer_data [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] buffer_dirty;
  logic [LINE_BUFFERS-1:0] buffer_full;
  logic [LINE_BUFFERS-1:0] owner_valid;
  logic [5:0]              owner_id [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] snoop_waiting;
  logic [3:0]              snoop_owner [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] pin_valid;
  logic [2:0]              pin_way [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] read_sent;
  logic [1:0]              fill_beats [LINE_BUFFERS];
  logic [2:0]              gather_timer [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] urgent;
  logic [LINE_BUFFERS-1:0] buffer_busy;
  logic [LINE_BUFFERS-1:0] buffer_mergeable;
  logic [LINE_BUFFERS-1:0] buffer_writeback;
  logic [LINE_BUFFERS-1:0] free_fill;
  logic [31*LINE_BUFFERS-1:0] buffer_line_flat;
  logic [30:0]             line_view [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] owner_view;
  logic [LINE_BUFFERS-1:0] pin_view;
  logic [2:0]              pin_way_view [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] commit_here;
  logic                    claim_fill_ok;
  index_t                  claim_fill_index;
  logic                    claim_any_ok;
  index_t                  claim_any_index;
  logic [63:0]             compare_check;

  // data stage, return and responses
  logic [3:0]              rsp_count;
  logic [2:0]              snoop_pending;
  logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoop_count;
  logic [7:0]              data_addr;
  logic [1:0]              half_enable;
  logic [127:0]            data_wdata [4];
  logic [63:0]             check_wdata;
  logic                    return0_valid;
  index_t                  return0_target;
  logic [255:0]            return0_data;
  logic [3:0]              return0_double;
  logic                    return1_valid;
  index_t                  return1_target;
  logic [255:0]            return1_data;
  logic [3:0]              return1_double;

  // memory interface
  logic                    fill_beat;
  logic [255:0]            fill_data;
  index_t                  fill_index;
  index_t                  ack_index;
  logic                    fill_accept;
  logic                    fill_drop;
  logic                    ack_accept;
  logic                    read_send;
  index_t                  read_index;
  logic                    wb_active;
  index_t                  wb_index;

  l2_slice_pipeline #(
    .LINE_BUFFERS  (LINE_BUFFERS),
    .RSP_BEATS     (RSP_BEATS),
    .WAIT_ENTRIES  (WAIT_ENTRIES),
    .READ_WAITS    (READ_WAITS),
    .SNOOP_ENTRIES (SNOOP_ENTRIES),
    .index_t       (index_t),
    .stage_t       (stage_t),
    .late_t        (late_t)
  ) u_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .cl_req_valid      (cl_req_valid),
    .cl_req_id         (cl_req_id),
    .cl_req_write      (cl_req_write),
    .cl_req_line       (cl_req_line),
    .cl_req_beat       (cl_req_beat),
    .cl_req_wdata      (cl_req_wdata),
    .cl_req_wstrb      (cl_req_wstrb),
    .cl_snp_req_valid  (cl_snp_req_valid),
    .cl_snp_req_id     (cl_snp_req_id),
    .cl_snp_req_line   (cl_snp_req_line),
    .cl_snp_req_inv    (cl_snp_req_inv),
    .scan_en           (scan_en),
    .reset_seen        (reset_seen),
    .init_active       (init_active),
    .init_done         (init_done),
    .init_set          (init_set),
    .cmd_op_in         (cmd_op_in),
    .cmd_accept        (cmd_accept),
    .cmd_active        (cmd_active),
    .cmd_op            (cmd_op),
    .cmd_range         (cmd_range),
    .cmd_way           (cmd_way),
    .walk_index        (walk_index),
    .prodtest_active   (prodtest_active),
    .march_turn        (march_turn),
    .march_busy        (march_busy),
    .march_op_valid    (march_op_valid),
    .march_op_write    (march_op_write),
    .march_op_value    (march_op_value),
    .march_op_row      (march_op_row),
    .march_op_tagstate (march_op_tagstate),
    .march_op_reinit   (march_op_reinit),
    .buffer_state      (buffer_state),
    .buffer_line       (buffer_line),
    .buffer_dirty      (buffer_dirty),
    .buffer_full       (buffer_full),
    .owner_valid       (owner_valid),
    .owner_id          (owner_id),
    .pin_valid         (pin_valid),
    .pin_way           (pin_way),
    .gather_timer      (gather_timer),
    .urgent            (urgent),
    .buffer_busy       (buffer_busy),
    .buffer_mergeable  (buffer_mergeable),
    .buffer_writeback  (buffer_writeback),
    .free_fill         (free_fill),
    .buffer_line_flat  (buffer_line_flat),
    .s2_state_row      (s2_state_row),
    .s2_tag_row        (s2_tag_row),
    .rsp_count         (rsp_count),
    .snoop_pending     (snoop_pending),
    .snoop_count       (snoop_count),
    .tag_rdata         (tag_rdata),
    .state_rdata       (state_rdata),
    .quarantine        (quarantine),
    .under_test        (under_test),
    .line_view         (line_view),
    .owner_view        (owner_view),
    .commit_here       (commit_here),
    .claim_fill_ok     (claim_fill_ok),
    .claim_fill_index  (claim_fill_index),
    .claim_any_ok      (claim_any_ok),
    .claim_any_index   (claim_any_index),
    .pinned            (pinned),
    .allocatable       (allocatable),
    .compare_check     (compare_check),
    .cl_req_ready      (cl_req_ready),
    .cl_snp_req_ready  (cl_snp_req_ready),
    .march_grant       (march_grant),
    .s1_valid          (s1_valid),
    .s1_kind           (s1_kind),
    .s1_line           (s1_line),
    .s1_set            (s1_set),
    .s1_id             (s1_id),
    .s1_beat           (s1_beat),
    .s1_wdata          (s1_wdata),
    .s1_wstrb          (s1_wstrb),
    .s1_buffer         (s1_buffer),
    .s1_claim_valid    (s1_claim_valid),
    .s1_claim          (s1_claim),
    .s1_forced         (s1_forced),
    .s1_march_write    (s1_march_write),
    .s1_march_value    (s1_march_value),
    .s1_march_row      (s1_march_row),
    .s1_march_tagstate (s1_march_tagstate),
    .s2                (s2),
    .s3                (s3),
    .buffer_pick       (buffer_pick),
    .walk_drain        (walk_drain),
    .step_skip         (step_skip),
    .issue_kind        (issue_kind),
    .issue_response    (issue_response),
    .tag_en            (tag_en),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata         (tag_wdata),
    .state_ren         (state_ren),
    .state_raddr       (state_raddr),
    .state_wen         (state_wen),
    .state_waddr       (state_waddr),
    .state_wdata       (state_wdata),
    .tag_event_valid   (tag_event_valid),
    .tag_event_kind    (tag_event_kind),
    .tag_event_way     (tag_event_way),
    .state_event_valid (state_event_valid),
    .state_event_kind  (state_event_kind),
    .state_event_way   (state_event_way),
    .lookup            (lookup),
    .match_index       (match_index),
    .merge_found       (merge_found),
    .rsp_release       (rsp_release),
    .wait_push         (wait_push),
    .claim_use         (claim_use),
    .claim_state       (claim_state),
    .claim_from_row    (claim_from_row),
    .claim_owner       (claim_owner),
    .claim_snoop       (claim_snoop),
    .commit_update     (commit_update),
    .commit_state      (commit_state),
    .commit_pin        (commit_pin),
    .commit_pin_way    (commit_pin_way),
    .commit_answered   (commit_answered),
    .merge_write       (merge_write),
    .merge_buffer      (merge_buffer),
    .urgent_set        (urgent_set),
    .snoop_reply       (snoop_reply),
    .snoop_reply_hit   (snoop_reply_hit),
    .snoop_settled     (snoop_settled),
    .step_done         (step_done)
  );

  l2_slice_set_control #(
    .LINE_BUFFERS  (LINE_BUFFERS),
    .stage_t       (stage_t),
    .late_t        (late_t)
  ) u_set_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctl_cmd_valid     (ctl_cmd_valid),
    .ctl_cmd_op        (ctl_cmd_op),
    .ctl_cmd_range     (ctl_cmd_range),
    .ctl_cmd_way       (ctl_cmd_way),
    .ctl_qmask         (ctl_qmask),
    .march_grant       (march_grant),
    .buffer_busy       (buffer_busy),
    .s1_valid          (s1_valid),
    .s1_kind           (s1_kind),
    .s1_set            (s1_set),
    .s1_forced         (s1_forced),
    .s1_march_write    (s1_march_write),
    .s1_march_value    (s1_march_value),
    .s1_march_row      (s1_march_row),
    .s1_march_tagstate (s1_march_tagstate),
    .issue_kind        (issue_kind),
    .s2                (s2),
    .s3                (s3),
    .rsp_count         (rsp_count),
    .tag_rdata         (tag_rdata),
    .state_rdata       (state_rdata),
    .line_view         (line_view),
    .pin_view          (pin_view),
    .pin_way_view      (pin_way_view),
    .walk_drain        (walk_drain),
    .step_skip         (step_skip),
    .step_done         (step_done),
    .data_rdata_b0_h0  (data_rdata_b0_h0),
    .data_rdata_b0_h1  (data_rdata_b0_h1),
    .data_rdata_b1_h0  (data_rdata_b1_h0),
    .data_rdata_b1_h1  (data_rdata_b1_h1),
    .data_rdata_b2_h0  (data_rdata_b2_h0),
    .data_rdata_b2_h1  (data_rdata_b2_h1),
    .data_rdata_b3_h0  (data_rdata_b3_h0),
    .data_rdata_b3_h1  (data_rdata_b3_h1),
    .check_rdata_h0    (check_rdata_h0),
    .check_rdata_h1    (check_rdata_h1),
    .ctl_cmd_ready     (ctl_cmd_ready),
    .ctl_done          (ctl_done),
    .ctl_march_fail    (ctl_march_fail),
    .init_active       (init_active),
    .init_done         (init_done),
    .init_set          (init_set),
    .cmd_op_in         (cmd_op_in),
    .cmd_accept        (cmd_accept),
    .cmd_active        (cmd_active),
    .cmd_op            (cmd_op),
    .cmd_range         (cmd_range),
    .cmd_way           (cmd_way),
    .walk_index        (walk_index),
    .prodtest_active   (prodtest_active),
    .march_turn        (march_turn),
    .march_busy        (march_busy),
    .march_op_valid    (march_op_valid),
    .march_op_write    (march_op_write),
    .march_op_value    (march_op_value),
    .march_op_row      (march_op_row),
    .march_op_tagstate (march_op_tagstate),
    .march_op_reinit   (march_op_reinit),
    .s2_state_row      (s2_state_row),
    .s2_tag_row        (s2_tag_row),
    .quarantine        (quarantine),
    .under_test        (under_test),
    .pinned            (pinned),
    .allocatable       (allocatable)
  );

  l2_slice_line_buffers #(
    .LINE_BUFFERS  (LINE_BUFFERS),
    .index_t       (index_t),
    .stage_t       (stage_t)
  ) u_line_buffers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reset_seen       (reset_seen),
    .s1_valid         (s1_valid),
    .s1_kind          (s1_kind),
    .s1_line          (s1_line),
    .s1_id            (s1_id),
    .s1_beat          (s1_beat),
    .s1_wdata         (s1_wdata),
    .s1_wstrb         (s1_wstrb),
    .s1_buffer        (s1_buffer),
    .s1_claim_valid   (s1_claim_valid),
    .s1_claim         (s1_claim),
    .s2               (s2),
    .buffer_pick      (buffer_pick),
    .match_index      (match_index),
    .merge_found      (merge_found),
    .wait_push        (wait_push),
    .claim_use        (claim_use),
    .claim_state      (claim_state),
    .claim_from_row   (claim_from_row),
    .claim_owner      (claim_owner),
    .claim_snoop      (claim_snoop),
    .commit_update    (commit_update),
    .commit_state     (commit_state),
    .commit_pin       (commit_pin),
    .commit_pin_way   (commit_pin_way),
    .commit_answered  (commit_answered),
    .merge_write      (merge_write),
    .merge_buffer     (merge_buffer),
    .urgent_set       (urgent_set),
    .return0_valid    (return0_valid),
    .return0_target   (return0_target),
    .return0_data     (return0_data),
    .return0_double   (return0_double),
    .return1_valid    (return1_valid),
    .return1_target   (return1_target),
    .return1_data     (return1_data),
    .return1_double   (return1_double),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .fill_index       (fill_index),
    .ack_index        (ack_index),
    .fill_accept      (fill_accept),
    .ack_accept       (ack_accept),
    .read_send        (read_send),
    .read_index       (read_index),
    .wb_active        (wb_active),
    .wb_index         (wb_index),
    .buffer_state     (buffer_state),
    .buffer_line      (buffer_line),
    .poison_effective (poison_effective),
    .buffer_data      (buffer_data),
    .buffer_dirty     (buffer_dirty),
    .buffer_full      (buffer_full),
    .owner_valid      (owner_valid),
    .owner_id         (owner_id),
    .snoop_waiting    (snoop_waiting),
    .snoop_owner      (snoop_owner),
    .pin_valid        (pin_valid),
    .pin_way          (pin_way),
    .read_sent        (read_sent),
    .fill_beats       (fill_beats),
    .gather_timer     (gather_timer),
    .urgent           (urgent),
    .buffer_busy      (buffer_busy),
    .buffer_mergeable (buffer_mergeable),
    .buffer_writeback (buffer_writeback),
    .free_fill        (free_fill),
    .buffer_line_flat (buffer_line_flat),
    .line_view        (line_view),
    .owner_view       (owner_view),
    .pin_view         (pin_view),
    .pin_way_view     (pin_way_view),
    .commit_here      (commit_here),
    .claim_fill_ok    (claim_fill_ok),
    .claim_fill_index (claim_fill_index),
    .claim_any_ok     (claim_any_ok),
    .claim_any_index  (claim_any_index),
    .compare_check    (compare_check)
  );

  l2_slice_datapath #(
    .LINE_BUFFERS  (LINE_BUFFERS),
    .RSP_BEATS     (RSP_BEATS),
    .SNOOP_ENTRIES (SNOOP_ENTRIES),
    .index_t       (index_t),
    .stage_t       (stage_t),
    .late_t        (late_t)
  ) u_datapath (
    .clk               (clk),
    .rst_n             (rst_n),
    .cl_rsp_ready      (cl_rsp_ready),
    .cl_snp_rsp_ready  (cl_snp_rsp_ready),
    .scan_en           (scan_en),
    .prodtest_active   (prodtest_active),
    .poison_effective  (poison_effective),
    .buffer_data       (buffer_data),
    .snoop_waiting     (snoop_waiting),
    .snoop_owner       (snoop_owner),
    .s1_valid          (s1_valid),
    .s1_kind           (s1_kind),
    .s1_set            (s1_set),
    .s1_id             (s1_id),
    .s2                (s2),
    .s3                (s3),
    .issue_kind        (issue_kind),
    .issue_response    (issue_response),
    .tag_event_valid   (tag_event_valid),
    .tag_event_kind    (tag_event_kind),
    .tag_event_way     (tag_event_way),
    .state_event_valid (state_event_valid),
    .state_event_kind  (state_event_kind),
    .state_event_way   (state_event_way),
    .lookup            (lookup),
    .rsp_release       (rsp_release),
    .snoop_reply       (snoop_reply),
    .snoop_reply_hit   (snoop_reply_hit),
    .snoop_settled     (snoop_settled),
    .data_rdata_b0_h0  (data_rdata_b0_h0),
    .data_rdata_b0_h1  (data_rdata_b0_h1),
    .data_rdata_b1_h0  (data_rdata_b1_h0),
    .data_rdata_b1_h1  (data_rdata_b1_h1),
    .data_rdata_b2_h0  (data_rdata_b2_h0),
    .data_rdata_b2_h1  (data_rdata_b2_h1),
    .data_rdata_b3_h0  (data_rdata_b3_h0),
    .data_rdata_b3_h1  (data_rdata_b3_h1),
    .check_rdata_h0    (check_rdata_h0),
    .check_rdata_h1    (check_rdata_h1),
    .ack_index         (ack_index),
    .fill_drop         (fill_drop),
    .ack_accept        (ack_accept),
    .cl_rsp_valid      (cl_rsp_valid),
    .cl_rsp_id         (cl_rsp_id),
    .cl_rsp_beat       (cl_rsp_beat),
    .cl_rsp_data       (cl_rsp_data),
    .cl_rsp_error      (cl_rsp_error),
    .cl_rsp_test       (cl_rsp_test),
    .cl_snp_rsp_valid  (cl_snp_rsp_valid),
    .cl_snp_rsp_id     (cl_snp_rsp_id),
    .cl_snp_rsp_hit    (cl_snp_rsp_hit),
    .cl_snp_rsp_dirty  (cl_snp_rsp_dirty),
    .ctl_err_valid     (ctl_err_valid),
    .ctl_err_kind      (ctl_err_kind),
    .ctl_err_way       (ctl_err_way),
    .ctl_err_set       (ctl_err_set),
    .rsp_count         (rsp_count),
    .snoop_pending     (snoop_pending),
    .snoop_count       (snoop_count),
    .data_addr         (data_addr),
    .half_enable       (half_enable),
    .data_wdata        (data_wdata),
    .check_wdata       (check_wdata),
    .return0_valid     (return0_valid),
    .return0_target    (return0_target),
    .return0_data      (return0_data),
    .return0_double    (return0_double),
    .return1_valid     (return1_valid),
    .return1_target    (return1_target),
    .return1_data      (return1_data),
    .return1_double    (return1_double)
  );

  l2_slice_memory_interface #(
    .LINE_BUFFERS  (LINE_BUFFERS),
    .index_t       (index_t)
  ) u_memory_interface (
    .clk              (clk),
    .rst_n            (rst_n),
    .mem_rd_credit    (mem_rd_credit),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .mem_wb_credit    (mem_wb_credit),
    .mem_wb_ack       (mem_wb_ack),
    .mem_wb_ack_id    (mem_wb_ack_id),
    .buffer_state     (buffer_state),
    .buffer_line      (buffer_line),
    .poison_effective (poison_effective),
    .buffer_data      (buffer_data),
    .read_sent        (read_sent),
    .fill_beats       (fill_beats),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_line      (mem_rd_line),
    .mem_wb_valid     (mem_wb_valid),
    .mem_wb_id        (mem_wb_id),
    .mem_wb_beat      (mem_wb_beat),
    .mem_wb_line      (mem_wb_line),
    .mem_wb_data      (mem_wb_data),
    .mem_wb_poison    (mem_wb_poison),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .fill_index       (fill_index),
    .ack_index        (ack_index),
    .fill_accept      (fill_accept),
    .fill_drop        (fill_drop),
    .ack_accept       (ack_accept),
    .read_send        (read_send),
    .read_index       (read_index),
    .wb_active        (wb_active),
    .wb_index         (wb_index)
  );

  l2_sram_data u_data_b0_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[0]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[0]),
    .rdata   (data_rdata_b0_h0)
  );

  l2_sram_data u_data_b0_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[1]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[0]),
    .rdata   (data_rdata_b0_h1)
  );

  l2_sram_data u_data_b1_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[0]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[1]),
    .rdata   (data_rdata_b1_h0)
  );

  l2_sram_data u_data_b1_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[1]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[1]),
    .rdata   (data_rdata_b1_h1)
  );

  l2_sram_data u_data_b2_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[0]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[2]),
    .rdata   (data_rdata_b2_h0)
  );

  l2_sram_data u_data_b2_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[1]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[2]),
    .rdata   (data_rdata_b2_h1)
  );

  l2_sram_data u_data_b3_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[0]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[3]),
    .rdata   (data_rdata_b3_h0)
  );

  l2_sram_data u_data_b3_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[1]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (data_wdata[3]),
    .rdata   (data_rdata_b3_h1)
  );

  l2_sram_check u_check_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[0]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (check_wdata),
    .rdata   (check_rdata_h0)
  );

  l2_sram_check u_check_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (half_enable[1]),
    .we      (s2.data_we),
    .addr    (data_addr),
    .wdata   (check_wdata),
    .rdata   (check_rdata_h1)
  );

  l2_sram_tag u_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (tag_en && !scan_en),
    .we      (tag_we),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  l2_sram_state u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (state_ren && !scan_en),
    .raddr   (state_raddr),
    .rdata   (state_rdata),
    .wen     (state_wen && !scan_en),
    .waddr   (state_waddr),
    .wmask   ('1),
    .wdata   (state_wdata)
  );

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
