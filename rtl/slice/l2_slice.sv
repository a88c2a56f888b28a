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

module l2_slice
  import l2_pkg::*;
#(
  parameter int LINE_BUFFERS = 2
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
  localparam int RESERVED      = LINE_BUFFERS - 1;
  localparam int WAIT_INDEX_W  = $clog2(WAIT_ENTRIES);
  localparam int INDEX_W       = $clog2(LINE_BUFFERS);

  typedef logic [INDEX_W-1:0] index_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_READ,
    OP_WRITE,
    OP_SNOOP,
    OP_INSTALL,
    OP_MERGE,
    OP_STEP,
    OP_FIX,
    OP_MARCH
  } op_t;

  typedef enum logic [2:0] {
    SRC_NONE,
    SRC_REQUEST,
    SRC_BUFFER,
    SRC_WAIT,
    SRC_SNOOP,
    SRC_STEP,
    SRC_FIX,
    SRC_MARCH
  } source_t;

  typedef enum logic [2:0] {
    LB_FREE,
    LB_GATHER,
    LB_FETCH,
    LB_READY,
    LB_MERGE,
    LB_WB_LOAD,
    LB_WB_SEND,
    LB_WB_ACK
  } buffer_state_t;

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

  // read data on its way north
  typedef struct packed {
    logic       valid;
    logic       response;
    logic       test;
    logic [5:0] id;
    logic       to_buffer;
    index_t     target;
    logic       data_event;
    logic [2:0] way;
    logic [5:0] set;
  } return_t;

  // ---------------------------------------------------------------------------
  // declarations used by several stages

  logic                    init_active;
  logic                    init_done;
  logic [5:0]              init_set;

  logic                    cmd_valid_in;
  logic                    cmd_ready_in;
  logic [2:0]              cmd_op_in;
  logic [2:0]              cmd_range_in;
  logic [2:0]              cmd_way_in;
  logic                    cmd_accept;
  logic                    cmd_active;
  logic [2:0]              cmd_op;
  logic [2:0]              cmd_range;
  logic [2:0]              cmd_way;
  logic                    lock_valid;
  logic [2:0]              lock_range;
  logic [7:0]              under_test_bits;
  logic [5:0]              walk_index;
  logic                    march_started;
  logic                    march_start;
  logic                    prodtest_active;
  logic                    march_turn;

  logic                    march_busy;
  logic                    march_op_valid;
  logic                    march_op_write;
  logic                    march_op_value;
  logic [7:0]              march_op_row;
  logic                    march_op_tagstate;
  logic                    march_op_reinit;
  logic                    march_done;
  logic [7:0]              march_fail;
  logic                    march_grant;

  buffer_state_t           buffer_state [LINE_BUFFERS];
  logic [30:0]             buffer_line [LINE_BUFFERS];
  logic [63:0]             buffer_mask [LINE_BUFFERS];
  logic [7:0]              buffer_poison [LINE_BUFFERS];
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
  logic [LINE_BUFFERS-1:0] claimed;
  logic [LINE_BUFFERS-1:0] free_any;
  logic [LINE_BUFFERS-1:0] free_fill;
  logic [31*LINE_BUFFERS-1:0] buffer_line_flat;

  logic                    s1_valid;
  op_t                     s1_kind;
  logic [30:0]             s1_line;
  logic [5:0]              s1_set;
  logic [31:0]             s1_code;
  logic [5:0]              s1_id;
  logic                    s1_inv;
  logic                    s1_beat;
  logic [255:0]            s1_wdata;
  logic [31:0]             s1_wstrb;
  logic                    s1_chain;
  index_t                  s1_buffer;
  logic                    s1_claim_valid;
  index_t                  s1_claim;
  logic [2:0]              s1_way;
  logic                    s1_forced;
  logic                    s1_response;
  logic                    s1_wait;
  logic                    s1_march_write;
  logic                    s1_march_value;
  logic [7:0]              s1_march_row;
  logic                    s1_march_tagstate;
  logic                    s1_again;
  logic                    s1_before_snoop;
  index_t                  encode_buffer [8];

  stage_t                  compare_out;
  stage_t                  s2;
  logic [6:0]              s2_lru_next;
  logic [63:0]             s2_state_row;
  logic [255:0]            s2_tag_row;
  late_t                   s3;
  return_t                 s4;
  return_t                 s5;

  logic [3:0]              rsp_count;
  logic [2:0]              snoop_pending;
  logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoop_count;
  logic [$clog2(WAIT_ENTRIES+1)-1:0]  wait_count;

  logic                    fix_valid;
  logic [5:0]              fix_set;

  logic [255:0]            tag_rdata;
  logic [63:0]             state_rdata;

  // ---------------------------------------------------------------------------
  // set lock and test

  logic [7:0] quarantine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine <= '0;
    end
    else begin
      quarantine <= ctl_qmask;
    end
  end

  logic [63:0] under_test;

  for (genvar s = 0; s < 64; s++) begin : g_under_test
    assign under_test[s] = prodtest_active || (lock_valid && lock_range == 3'(s / 8) && under_test_bits[s % 8]);
  end

  // ---------------------------------------------------------------------------
  // accept registers

  logic         request_valid;
  logic [5:0]   request_id;
  logic         request_write;
  logic [30:0]  request_line;
  logic         request_beat;
  logic [255:0] request_wdata;
  logic [31:0]  request_wstrb;
  logic         request_issue;
  logic         request_valid_next;

  logic         snoop_valid;
  logic [3:0]   snoop_id;
  logic [30:0]  snoop_line;
  logic         snoop_inv;
  logic         snoop_issue;
  logic         snoop_valid_next;
  logic         snoop_first;
  logic         snoop_first_next;
  logic [30:0]  snoop_line_next;
  logic         held_queue;
  logic         held_push;
  logic         held_owner;
  logic         held_snoop;
  logic         owner_match_next;
  logic         request_same_line;

  logic         request_go;
  logic         request_go_next;
  logic         request_write_next;
  logic [30:0]  request_line_next;
  logic         read_room_next;

  assign request_valid_next = (cl_req_valid && cl_req_ready) || (request_valid && !request_issue);
  assign request_write_next = cl_req_valid && cl_req_ready ? cl_req_write : request_write;
  assign request_line_next  = cl_req_valid && cl_req_ready ? cl_req_line : request_line;
  assign snoop_valid_next   = (cl_snp_req_valid && cl_snp_req_ready) || (snoop_valid && !snoop_issue);

  always_ff @(posedge clk) begin
    if (cl_req_valid && cl_req_ready) begin
      request_id    <= cl_req_id;
      request_write <= cl_req_write;
      request_line  <= cl_req_line;
      request_beat  <= cl_req_beat;
      request_wdata <= cl_req_wdata;
      request_wstrb <= cl_req_wstrb;
    end
    if (cl_snp_req_valid && cl_snp_req_ready) begin
      snoop_id   <= cl_snp_req_id;
      snoop_line <= cl_snp_req_line;
      snoop_inv  <= cl_snp_req_inv;
    end
  end

  // which accept register was filled first, for requests and snoops to one line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_first <= 1'b0;
    end
    else begin
      snoop_first <= snoop_first_next;
    end
  end

  // Ready is a register. It stays high after an acceptance only for a posted write
  // that is sure to issue on the next edge, and it is raised only when a read
  // accepted next can issue within two edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid    <= 1'b0;
      request_go       <= 1'b0;
      snoop_valid      <= 1'b0;
      cl_req_ready     <= 1'b0;
      cl_snp_req_ready <= 1'b0;
    end
    else begin
      request_valid    <= request_valid_next;
      request_go       <= request_go_next;
      snoop_valid      <= snoop_valid_next;
      cl_req_ready     <= init_done && !prodtest_active && !(cmd_active && cmd_op == CMD_PRODTEST)
                          && !(cmd_accept && cmd_op_in == CMD_PRODTEST)
                          && (!request_valid_next || (request_go_next && request_write_next))
                          && read_room_next;
      cl_snp_req_ready <= init_done && !snoop_valid_next;
    end
  end

  go_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) request_go |-> request_issue)
    else $error("predicted request issue did not happen");

  // ---------------------------------------------------------------------------
  // buffer views for issue and compare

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
  logic [30:0]             line_view [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] owner_view;
  logic [LINE_BUFFERS-1:0] pin_view;
  logic [2:0]              pin_way_view [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] claim_here;
  logic [LINE_BUFFERS-1:0] commit_here;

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

  logic       claim_fill_ok;
  index_t     claim_fill_index;
  logic       claim_any_ok;
  index_t     claim_any_index;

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

  // ---------------------------------------------------------------------------
  // issue

  logic       march_slot;
  logic       open_slot;
  logic       tag_blocked;
  logic       last_tag_writer;
  logic       last_response;
  logic       response_ok;
  logic       wait_ok_new;
  logic       wait_reserved;
  logic       snoop_wait_ok;
  logic       snoop_ok;
  logic       march_guard;
  logic       init_write;
  logic [5:0] init_write_set;

  assign march_slot      = prodtest_active || (march_busy && march_turn);
  assign open_slot       = init_done && !init_active && !march_slot;
  assign tag_blocked     = s3.valid && s3.tag_we;
  assign last_tag_writer = s1_valid && (s1_kind == OP_INSTALL || s1_kind == OP_FIX);
  assign last_response   = s1_valid && s1_response;
  assign response_ok     = !last_response && rsp_count <= 4'(RSP_BEATS - 2);
  // New reads leave the last wait-queue entry to snoops. An entry issued again keeps
  // its place, so it needs no room.
  assign wait_reserved   = s1_valid && s1_wait && !s1_again;
  assign wait_ok_new     = 32'(wait_count) + 32'(wait_reserved) < READ_WAITS;
  assign snoop_wait_ok   = 32'(wait_count) + 32'(wait_reserved) < WAIT_ENTRIES;
  assign snoop_ok        = 32'(snoop_count) + 32'(snoop_pending) < SNOOP_ENTRIES;

  // March touches the tag and state macros at issue, so it waits while either is written
  assign march_guard = !(march_op_tagstate || march_op_reinit) || (!tag_blocked && !(s2.valid && s2.state_we));
  assign march_grant = march_slot && march_op_valid && march_guard && !init_active;

  assign init_write     = init_active || (march_grant && march_op_reinit);
  assign init_write_set = init_active ? init_set : march_op_row[7:2];

  // line buffer commits and installs
  logic [LINE_BUFFERS-1:0] buffer_wants;
  logic [LINE_BUFFERS-1:0] buffer_installs;
  logic [LINE_BUFFERS-1:0] buffer_can_issue;
  logic [LINE_BUFFERS-1:0] write_lands;
  logic [LINE_BUFFERS-1:0] lands_line;
  logic                    buffer_pick_valid;
  index_t                  buffer_pick;

  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_buffer_request
    logic commit_due;
    logic in_flight;

    assign commit_due = buffer_state[b] == LB_GATHER
                        && (buffer_full[b] || gather_timer[b] == 3'd4 || urgent[b]);
    assign in_flight  = (s1_valid && (s1_kind == OP_INSTALL || s1_kind == OP_MERGE) && s1_buffer == index_t'(b))
                        || commit_here[b];

    // The line is encoded at compare, so the bytes of a posted write one slot
    // ahead, which land one edge later, must not belong to it.
    assign write_lands[b]      = s1_valid && s1_kind == OP_WRITE && lands_line[b];
    assign buffer_wants[b]     = (commit_due || buffer_state[b] == LB_READY) && !in_flight;
    assign buffer_installs[b]  = buffer_state[b] == LB_READY || buffer_full[b];
    assign buffer_can_issue[b] = buffer_wants[b] && !tag_blocked && !write_lands[b]
                                 && (!buffer_installs[b]
                                     || (!last_tag_writer && claim_any_ok && (!owner_valid[b] || response_ok)));
  end

  always_comb begin
    buffer_pick = '0;
    for (int b = LINE_BUFFERS - 1; b >= 0; b--) begin
      if (buffer_can_issue[b]) begin
        buffer_pick = index_t'(b);
      end
    end
  end

  assign buffer_pick_valid = |buffer_can_issue;

  // wait queue head
  logic                    wait_pick_valid;
  logic [WAIT_INDEX_W-1:0] wait_pick_index;
  logic                    wait_pick_snoop;
  logic [5:0]              wait_pick_id;
  logic [30:0]             wait_pick_line;
  logic                    wait_pick_inv;
  logic                    wait_pick_before;
  logic                    wait_pick_forced;
  logic                    issue_before_snoop;
  logic                    wait_can_issue;

  assign wait_can_issue = wait_pick_valid && !tag_blocked
                          && (wait_pick_snoop ? snoop_ok : response_ok);

  // drain and evacuation walker
  logic       walk_drain;
  logic       walk_evacuate;
  logic [5:0] step_set;
  logic [2:0] step_way;
  logic       step_skip;
  logic       step_in_flight;
  logic       step_can_issue;
  logic       step_set_buffered;

  assign walk_drain     = cmd_active && cmd_op == CMD_DRAIN;
  assign walk_evacuate  = cmd_active && cmd_op == CMD_EVACUATE;
  assign step_set       = walk_drain ? {cmd_range, walk_index[5:3]} : walk_index;
  assign step_way       = walk_drain ? walk_index[2:0] : cmd_way;
  assign step_skip      = walk_evacuate && under_test[step_set];
  assign step_in_flight = s1_valid && s1_kind == OP_STEP;
  assign step_can_issue = (walk_drain || walk_evacuate) && !step_skip && !step_in_flight
                          && !tag_blocked && claim_any_ok;

  // The last drain step of a set is issued again while a buffer holds a posted write
  // or a fill of the set, so that nothing of it is left behind when the set comes
  // under test.
  always_comb begin
    step_set_buffered = 1'b0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (buffer_mergeable[b] && line_view[b][5:0] == s1_set) begin
        step_set_buffered = 1'b1;
      end
    end
  end

  logic request_can_issue;
  logic write_follows;
  logic snoop_can_issue;
  logic fix_can_issue;
  logic write_held;
  logic snoop_held;
  logic wait_probe_hit;

  // A posted write must not reach a buffer ahead of an older read or snoop to its
  // line. The checks against the wait queue, the buffers' owner reads and the snoop
  // accept register are made one edge ahead for the request held after that edge,
  // with a read or snoop pushed on that edge counted as waiting.
  assign snoop_line_next  = cl_snp_req_valid && cl_snp_req_ready ? cl_snp_req_line : snoop_line;
  assign snoop_first_next = cl_snp_req_valid && cl_snp_req_ready ? 1'b0
                          : cl_req_valid && cl_req_ready ? snoop_valid && !snoop_issue
                          : snoop_first;

  // Line compares for the slot after this edge. A posted write in s1 then came from
  // the accept register, with the line it holds now.
  always_ff @(posedge clk) begin
    request_same_line <= request_line == request_line_next;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      lands_line[b] <= line_view[b] == request_line;
    end
  end

  always_ff @(posedge clk) begin
    held_queue <= wait_probe_hit;
    held_push  <= s1_valid && s1_wait && !s1_again && s1_line == request_line_next;
    held_owner <= owner_match_next;
    held_snoop <= snoop_valid_next && snoop_first_next && snoop_line_next == request_line_next;
  end

  assign write_held = held_queue || held_push || held_owner || held_snoop
                      || (s1_valid && (s1_kind == OP_READ || s1_kind == OP_SNOOP) && s1_line == request_line);
  assign snoop_held = request_valid && !snoop_first && request_line == snoop_line;

  // A write to the line of the posted write one slot ahead merges into that write's
  // buffer, so it needs no free buffer of its own. A write with no strobe set that
  // merged this way hands the buffer on to the next write, so that a blank write
  // inside a burst does not make the writes after it wait for a free buffer.
  assign write_follows = s1_valid && s1_kind == OP_WRITE && s1_chain && request_same_line;

  assign request_can_issue = request_valid
                             && (request_write ? (claim_fill_ok || write_follows) && !write_held
                                               : !tag_blocked && response_ok && wait_ok_new);
  assign snoop_can_issue   = snoop_valid && !snoop_held && !tag_blocked && snoop_wait_ok && snoop_ok;
  assign fix_can_issue     = fix_valid && !tag_blocked && !last_tag_writer;

  source_t source;

  always_comb begin
    source = SRC_NONE;
    if (march_grant && !march_op_reinit) begin
      source = SRC_MARCH;
    end
    else if (open_slot) begin
      if (request_can_issue) begin
        source = SRC_REQUEST;
      end
      else if (buffer_pick_valid) begin
        source = SRC_BUFFER;
      end
      else if (wait_can_issue) begin
        source = SRC_WAIT;
      end
      else if (snoop_can_issue) begin
        source = SRC_SNOOP;
      end
      else if (step_can_issue) begin
        source = SRC_STEP;
      end
      else if (fix_can_issue) begin
        source = SRC_FIX;
      end
    end
  end

  assign request_issue = source == SRC_REQUEST;
  assign snoop_issue   = source == SRC_SNOOP;

  // operation fields
  op_t          issue_kind;
  logic [30:0]  issue_line;
  logic [5:0]   issue_id;
  logic         issue_inv;
  logic         issue_claim_valid;
  index_t       issue_claim;
  logic         issue_response;
  logic         issue_wait;
  logic         issue_forced;
  logic         issue_lookup;

  always_comb begin
    issue_kind        = OP_NONE;
    issue_line        = '0;
    issue_id          = '0;
    issue_inv         = 1'b0;
    issue_claim_valid = 1'b0;
    issue_claim       = '0;
    issue_response    = 1'b0;
    issue_wait        = 1'b0;
    case (source)
      SRC_REQUEST: begin
        issue_kind        = request_write ? OP_WRITE : OP_READ;
        issue_line        = request_line;
        issue_id          = request_id;
        issue_claim_valid = claim_fill_ok;
        issue_claim       = claim_fill_index;
        issue_response    = !request_write;
        issue_wait        = !request_write;
      end
      SRC_BUFFER: begin
        issue_kind        = buffer_installs[buffer_pick] ? OP_INSTALL : OP_MERGE;
        issue_line        = buffer_line[buffer_pick];
        issue_claim_valid = buffer_installs[buffer_pick];
        issue_claim       = claim_any_index;
        issue_response    = buffer_installs[buffer_pick] && owner_valid[buffer_pick];
      end
      SRC_WAIT: begin
        issue_kind        = wait_pick_snoop ? OP_SNOOP : OP_READ;
        issue_line        = wait_pick_line;
        issue_id          = wait_pick_id;
        issue_inv         = wait_pick_inv;
        issue_claim_valid = wait_pick_snoop ? claim_any_ok : claim_fill_ok;
        issue_claim       = wait_pick_snoop ? claim_any_index : claim_fill_index;
        issue_response    = !wait_pick_snoop;
        issue_wait        = 1'b1;
      end
      SRC_SNOOP: begin
        issue_kind        = OP_SNOOP;
        issue_line        = snoop_line;
        issue_id          = {2'b00, snoop_id};
        issue_inv         = snoop_inv;
        issue_claim_valid = claim_any_ok;
        issue_claim       = claim_any_index;
        issue_wait        = 1'b1;
      end
      SRC_STEP: begin
        issue_kind        = OP_STEP;
        issue_line        = {25'b0, step_set};
        issue_claim_valid = 1'b1;
        issue_claim       = claim_any_index;
      end
      SRC_FIX: begin
        issue_kind = OP_FIX;
        issue_line = {25'b0, fix_set};
      end
      SRC_MARCH: begin
        issue_kind = OP_MARCH;
        issue_line = {25'b0, march_op_row[7:2]};
      end
      default: begin
        issue_kind = OP_NONE;
      end
    endcase
  end

  // whether the operation was accepted ahead of the snoop now in its accept register
  assign issue_before_snoop = source == SRC_WAIT ? wait_pick_before : !(snoop_valid && snoop_first);

  // Whether each candidate's set is under test is looked up beside the arbiter, so
  // that the tag enable does not wait for the selected line.
  logic                    request_forced;
  logic                    snoop_forced;
  logic [LINE_BUFFERS-1:0] buffer_forced;

  assign request_forced = under_test[request_line[5:0]];
  assign snoop_forced   = under_test[snoop_line[5:0]];

  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_buffer_forced
    assign buffer_forced[b] = under_test[buffer_line[b][5:0]];
  end

  always_comb begin
    case (source)
      SRC_REQUEST: issue_forced = request_forced;
      SRC_BUFFER:  issue_forced = buffer_forced[buffer_pick];
      SRC_WAIT:    issue_forced = wait_pick_forced;
      SRC_SNOOP:   issue_forced = snoop_forced;
      SRC_STEP:    issue_forced = under_test[step_set];
      SRC_FIX:     issue_forced = under_test[fix_set];
      default:     issue_forced = 1'b0;
    endcase
  end
  assign issue_lookup = !issue_forced && !scan_en
                        && (issue_kind == OP_READ || issue_kind == OP_SNOOP || issue_kind == OP_INSTALL
                            || issue_kind == OP_MERGE || issue_kind == OP_STEP || issue_kind == OP_FIX);

  // Issue of the request held after this edge on the next edge, predicted from the
  // state now. Every term is at least as strict as request_can_issue one edge on.
  logic                    go_slot;
  logic                    go_read;
  logic                    go_write;
  logic [LINE_BUFFERS-1:0] claim_now;
  logic                    fill_free_next;
  logic                    write_ahead_next;
  logic                    lookup_ahead;
  logic [3:0]              wait_upper;

  always_comb begin
    claim_now = '0;
    if (issue_claim_valid) begin
      claim_now[issue_claim] = 1'b1;
    end
    owner_match_next = 1'b0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (buffer_busy[b] && owner_view[b] && line_view[b] == request_line_next) begin
        owner_match_next = 1'b1;
      end
    end
  end

  assign fill_free_next   = |(free_fill & ~claim_now);
  assign write_ahead_next = source == SRC_REQUEST && request_write && (|request_wstrb || write_follows)
                            && request_line == request_line_next;
  assign lookup_ahead     = (s1_valid && (s1_kind == OP_READ || s1_kind == OP_SNOOP))
                            || issue_kind == OP_READ || issue_kind == OP_SNOOP;
  assign wait_upper       = 4'(wait_count) + 4'(s1_valid && s1_wait && !s1_again)
                            + 4'(issue_wait && source != SRC_WAIT);

  assign go_slot  = init_done && !init_active && !(march_busy && !march_turn) && !prodtest_active
                    && !(cmd_active && cmd_op == CMD_PRODTEST);
  assign go_read  = !(s2.valid && s2.tag_we) && !issue_response && rsp_count <= 4'(RSP_BEATS - 2)
                    && 32'(wait_upper) < READ_WAITS;
  assign go_write = (fill_free_next || write_ahead_next) && wait_count == '0 && !lookup_ahead
                    && !owner_match_next && !snoop_valid_next;

  assign request_go_next = request_valid_next && go_slot && (request_write_next ? go_write : go_read);

  // A read accepted next finds room in the wait queue two edges on, and no tag row
  // written behind an owner read in the slot before it.
  assign read_room_next = 32'(wait_upper) + 1 < READ_WAITS && issue_kind != OP_INSTALL && issue_kind != OP_FIX;

  // tag row of the init walk: eight codewords of tag 0
  logic [31:0] zero_code;

  l2_tag_ecc_enc u_zero_encode (
    .tag  ('0),
    .code (zero_code)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_kind  <= OP_NONE;
    end
    else begin
      s1_valid <= source != SRC_NONE;
      s1_kind  <= issue_kind;
    end
  end

  // write data, held until the compare passes it on
  always_ff @(posedge clk) begin
    if (source == SRC_REQUEST && request_write) begin
      s1_beat  <= request_beat;
      s1_wdata <= request_wdata;
      s1_wstrb <= request_wstrb;
      s1_chain <= |request_wstrb || write_follows;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      encode_buffer[w] <= buffer_pick;
    end
  end

  always_ff @(posedge clk) begin
    s1_line           <= issue_line;
    s1_id             <= issue_id;
    s1_inv            <= issue_inv;
    s1_buffer         <= buffer_pick;
    s1_claim_valid    <= issue_claim_valid;
    s1_claim          <= issue_claim;
    s1_way            <= step_way;
    s1_forced         <= issue_forced;
    s1_response       <= issue_response;
    s1_wait           <= issue_wait;
    s1_march_write    <= march_op_write;
    s1_march_value    <= march_op_value;
    s1_march_row      <= march_op_row;
    s1_march_tagstate <= march_op_tagstate;
    s1_again          <= source == SRC_WAIT;
    s1_before_snoop   <= (cl_snp_req_valid && cl_snp_req_ready) || issue_before_snoop;
  end

  assign s1_set = s1_line[5:0];

  // The request tag is encoded while the tag macro is read, which takes longer.
  l2_tag_ecc_enc u_request_encode (
    .tag  (s1_line[30:6]),
    .code (s1_code)
  );

  // tag and state macro ports
  logic         tag_en;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wdata;
  logic         state_ren;
  logic [5:0]   state_raddr;
  logic         state_wen;
  logic [5:0]   state_waddr;
  logic [63:0]  state_wdata;
  logic         march_tagstate_access;
  logic [255:0] march_pattern_tagstate;

  assign march_tagstate_access  = march_grant && march_op_tagstate && !march_op_reinit;
  assign march_pattern_tagstate = checkerboard({2'b00, march_op_row[7:2]}, march_op_value);

  always_comb begin
    tag_en    = 1'b0;
    tag_we    = 1'b0;
    tag_addr  = issue_line[5:0];
    tag_wdata = s3.tag_row;
    if (tag_blocked) begin
      tag_en   = 1'b1;
      tag_we   = 1'b1;
      tag_addr = s3.set;
    end
    else if (init_write) begin
      tag_en    = 1'b1;
      tag_we    = 1'b1;
      tag_addr  = init_write_set;
      tag_wdata = {8{zero_code}};
    end
    else if (march_tagstate_access) begin
      tag_en    = 1'b1;
      tag_we    = march_op_write;
      tag_addr  = march_op_row[7:2];
      tag_wdata = march_pattern_tagstate;
    end
    else if (issue_lookup) begin
      tag_en = 1'b1;
    end
  end

  assign state_ren   = issue_lookup || (march_tagstate_access && !march_op_write);
  assign state_raddr = march_tagstate_access ? march_op_row[7:2] : issue_line[5:0];

  always_comb begin
    state_wen   = 1'b0;
    state_waddr = s2.set;
    state_wdata = s2_state_row;
    if (s2.valid && s2.state_we) begin
      state_wen = 1'b1;
    end
    else if (init_write) begin
      state_wen   = 1'b1;
      state_waddr = init_write_set;
      state_wdata = '0;
    end
    else if (march_tagstate_access && march_op_write) begin
      state_wen   = 1'b1;
      state_waddr = march_op_row[7:2];
      state_wdata = march_pattern_tagstate[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // compare

  logic [255:0] tag_row;
  logic [63:0]  state_row;
  logic [7:0]   pinned;
  logic         allocatable;

  // Bypass the rows that the two operations ahead have not written yet. The
  // selects are registered at issue, the tag row's once for each way to split
  // their fanout.
  logic [7:0] tag_near;
  logic [7:0] tag_far;
  logic       state_near;
  logic       state_far;

  always_ff @(posedge clk) begin
    tag_near   <= {8{compare_out.valid && compare_out.tag_we && issue_line[5:0] == s1_set}};
    tag_far    <= {8{s2.valid && s2.tag_we && issue_line[5:0] == s2.set}};
    state_near <= compare_out.valid && compare_out.state_we && issue_line[5:0] == s1_set;
    state_far  <= s2.valid && s2.state_we && issue_line[5:0] == s2.set;
  end

  for (genvar w = 0; w < 8; w++) begin : g_tag_bypass
    assign tag_row[TAG_CODE_W * w +: TAG_CODE_W] = tag_near[w] ? s2_tag_row[TAG_CODE_W * w +: TAG_CODE_W]
                                                 : tag_far[w] ? s3.tag_row[TAG_CODE_W * w +: TAG_CODE_W]
                                                 : tag_rdata[TAG_CODE_W * w +: TAG_CODE_W];
  end

  assign state_row = state_near ? s2_state_row : state_far ? {32'b0, s3.state_row} : state_rdata;

  always_comb begin
    pinned = '0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (pin_view[b] && buffer_busy[b] && line_view[b][5:0] == s1_set) begin
        pinned[pin_way_view[b]] = 1'b1;
      end
    end
  end

  assign allocatable = !(lock_valid && s1_set[5:3] == lock_range) && !s1_forced;

  logic [7:0]   way_hit;
  logic [2:0]   hit_way;
  logic [7:0]   way_valid;
  logic [7:0]   way_dirty;
  logic [7:0]   way_parity_error;
  logic [7:0]   way_single;
  logic [7:0]   way_double;
  logic [199:0] way_tag;
  logic [255:0] fixed_row;
  logic [6:0]   lru_bits;
  logic [2:0]   victim_way;
  logic         victim_any;
  logic         tag_event_valid;
  logic [2:0]   tag_event_kind;
  logic [2:0]   tag_event_way;
  logic         state_event_valid;
  logic [2:0]   state_event_kind;
  logic [2:0]   state_event_way;

  l2_slice_compare u_compare (
    .tag_row           (tag_row),
    .state_row         (state_row[31:0]),
    .code              (s1_code),
    .way_blocked       (quarantine | pinned),
    .allocatable       (allocatable),
    .hit               (way_hit),
    .hit_way           (hit_way),
    .valid             (way_valid),
    .dirty             (way_dirty),
    .parity_error      (way_parity_error),
    .tag_single        (way_single),
    .tag_double        (way_double),
    .way_tag           (way_tag),
    .fixed_row         (fixed_row),
    .lru_bits          (lru_bits),
    .victim_way        (victim_way),
    .victim_any        (victim_any),
    .tag_event_valid   (tag_event_valid),
    .tag_event_kind    (tag_event_kind),
    .tag_event_way     (tag_event_way),
    .state_event_valid (state_event_valid),
    .state_event_kind  (state_event_kind),
    .state_event_way   (state_event_way)
  );

  logic        lookup;
  logic        hit_any;
  logic        commit_op;
  logic [30:0] step_line;
  logic        step_line_known;
  logic [30:0] compare_line;
  logic [LINE_BUFFERS-1:0] line_match;
  logic        match_any;
  index_t      match_index;
  logic        merge_found;
  index_t      merge_index;
  logic        writeback_conflict;

  assign lookup    = s1_valid && !s1_forced
                     && (s1_kind == OP_READ || s1_kind == OP_SNOOP || s1_kind == OP_INSTALL
                         || s1_kind == OP_MERGE || s1_kind == OP_STEP || s1_kind == OP_FIX);
  assign hit_any   = lookup && |way_hit;
  assign commit_op = s1_kind == OP_INSTALL || s1_kind == OP_MERGE;

  assign step_line       = {way_tag[TAG_W * s1_way +: TAG_W], s1_set};
  assign step_line_known = way_valid[s1_way] && !way_double[s1_way];
  assign compare_line    = s1_kind == OP_STEP ? step_line : s1_line;

  // Every earlier operation has already registered its buffer changes, so this
  // match also finds the misses and victims still in the pipeline.
  always_comb begin
    match_index = '0;
    merge_index = '0;
    for (int b = LINE_BUFFERS - 1; b >= 0; b--) begin
      line_match[b] = buffer_busy[b] && line_view[b] == compare_line
                      && !(commit_op && s1_buffer == index_t'(b));
      if (line_match[b]) begin
        match_index = index_t'(b);
      end
      if (line_match[b] && buffer_mergeable[b]) begin
        merge_index = index_t'(b);
      end
    end
  end

  assign match_any          = |line_match;
  assign merge_found        = |(line_match & buffer_mergeable);
  assign writeback_conflict = |(line_match & buffer_writeback);

  // way that the operation writes or touches
  logic [2:0] target_way;

  always_comb begin
    if (s1_kind == OP_STEP) begin
      target_way = s1_way;
    end
    else if (hit_any) begin
      target_way = hit_way;
    end
    else if (s1_kind == OP_INSTALL && pin_valid[s1_buffer] && allocatable) begin
      target_way = pin_way[s1_buffer];
    end
    else begin
      target_way = victim_way;
    end
  end

  // Check bits of the line that an install writes, registered for the data stage.
  // The buffer select is registered once for each word, to split its fanout.
  logic [63:0]  compare_check;
  logic [511:0] encode_line;
  logic [7:0]   encode_poison;

  for (genvar w = 0; w < 8; w++) begin : g_encode_word
    assign encode_line[64 * w +: 64] = buffer_data[encode_buffer[w]][64 * w +: 64];
    assign encode_poison[w]          = poison_effective[encode_buffer[w]][w];
  end

  l2_slice_line_encode u_line_encode (
    .line   (encode_line),
    .poison (encode_poison),
    .check  (compare_check)
  );

  // decisions
  logic          field_update;
  logic [1:0]    field_state;
  logic          lru_touch;
  logic          rsp_release;
  logic          wait_push;
  logic          wait_push_snoop;
  logic          wait_push_any;
  logic [2:0]    wait_push_buffer;
  logic          claim_use;
  buffer_state_t claim_state;
  logic          claim_from_row;
  logic          claim_owner;
  logic          claim_snoop;
  logic          commit_update;
  buffer_state_t commit_state;
  logic          commit_pin;
  logic [2:0]    commit_pin_way;
  logic          commit_answered;
  logic          merge_write;
  index_t        merge_buffer;
  logic          urgent_set;
  logic          snoop_reply;
  logic          snoop_reply_hit;
  logic          snoop_settled;
  logic          step_done;
  logic          write_way;
  logic          evict;
  logic          wait_behind_hit;
  logic          wait_behind_older_hit;

  always_comb begin
    compare_out             = '0;
    compare_out.valid       = s1_valid && s1_kind != OP_WRITE && s1_kind != OP_NONE;
    compare_out.set         = s1_set;
    compare_out.way         = target_way;
    // Fields that only matter with their enables are set by kind alone, to keep
    // the decisions out of their selects.
    compare_out.write_check = compare_check;
    compare_out.id          = s1_kind == OP_INSTALL ? owner_id[s1_buffer] : s1_id;
    compare_out.buffer      = s1_buffer;
    compare_out.target      = s1_kind == OP_MERGE ? s1_buffer : s1_claim;
    compare_out.tag_row     = fixed_row;
    compare_out.tag_code    = s1_code;

    field_update     = 1'b0;
    field_state      = ST_INVALID;
    lru_touch        = 1'b0;
    wait_push        = 1'b0;
    wait_push_snoop  = s1_kind == OP_SNOOP;
    wait_push_any    = 1'b0;
    wait_push_buffer = 3'(match_index);
    claim_use        = 1'b0;
    claim_state      = LB_FREE;
    claim_from_row   = 1'b0;
    claim_owner      = 1'b0;
    claim_snoop      = 1'b0;
    commit_update    = 1'b0;
    commit_state     = LB_READY;
    commit_pin       = 1'b0;
    commit_pin_way   = target_way;
    commit_answered  = 1'b0;
    merge_write      = 1'b0;
    merge_buffer     = merge_index;
    urgent_set       = 1'b0;
    snoop_reply      = 1'b0;
    snoop_reply_hit  = 1'b0;
    snoop_settled    = 1'b0;
    step_done        = 1'b0;
    write_way        = 1'b0;
    evict            = 1'b0;

    if (s1_valid) begin
      case (s1_kind)
        OP_READ: begin
          if (match_any) begin
            wait_push  = 1'b1;
            urgent_set = 1'b1;
          end
          else if (!hit_any && ((wait_behind_hit && !s1_again)
                                || (snoop_valid && snoop_line == s1_line && !s1_before_snoop))) begin
            // A miss must not allocate the line ahead of a snoop of it that may be older.
            // A hit goes ahead, since it changes nothing that the snoop sees.
            wait_push        = 1'b1;
            wait_push_buffer = 3'b111;
          end
          else if (hit_any) begin
            compare_out.data_en    = 1'b1;
            compare_out.response   = 1'b1;
            compare_out.data_event = 1'b1;
            field_update           = 1'b1;
            field_state            = state_row[STATE_FIELD_W * hit_way +: 2];
            lru_touch              = 1'b1;
          end
          else if (s1_claim_valid) begin
            claim_use   = 1'b1;
            claim_state = LB_FETCH;
            claim_owner = 1'b1;
          end
          else begin
            wait_push     = 1'b1;
            wait_push_any = 1'b1;
          end
        end

        OP_WRITE: begin
          if (|s1_wstrb) begin
            if (merge_found) begin
              merge_write = 1'b1;
            end
            else begin
              claim_use    = 1'b1;
              claim_state  = LB_GATHER;
              merge_write  = 1'b1;
              merge_buffer = s1_claim;
            end
          end
        end

        OP_SNOOP: begin
          snoop_settled = 1'b1;
          if (match_any) begin
            wait_push  = 1'b1;
            urgent_set = 1'b1;
          end
          else if (wait_behind_older_hit && !s1_again) begin
            // Behind an older read or snoop of the line, with no buffer to wait for. An
            // entry issued again from the queue is older than those left in it, and a
            // read that came after this snoop may already wait for it.
            wait_push        = 1'b1;
            wait_push_buffer = 3'b111;
          end
          else if (hit_any && way_dirty[hit_way] && !s1_claim_valid) begin
            wait_push     = 1'b1;
            wait_push_any = 1'b1;
          end
          else if (hit_any && way_dirty[hit_way]) begin
            claim_use              = 1'b1;
            claim_state            = LB_WB_LOAD;
            claim_snoop            = 1'b1;
            snoop_settled          = 1'b0;
            compare_out.data_en    = 1'b1;
            compare_out.to_buffer  = 1'b1;
            compare_out.data_event = 1'b1;
            field_update           = 1'b1;
            field_state            = s1_inv ? ST_INVALID : ST_CLEAN;
          end
          else begin
            snoop_reply     = 1'b1;
            snoop_reply_hit = hit_any;
            field_update    = hit_any && s1_inv;
            field_state     = ST_INVALID;
          end
        end

        OP_INSTALL: begin
          if (writeback_conflict) begin
            commit_update = 1'b0;
          end
          else if (hit_any || (pin_valid[s1_buffer] && allocatable)) begin
            // A pinned way is used only while the set can still allocate, since the
            // drain may already have passed it.
            write_way = 1'b1;
          end
          else if (victim_any && way_dirty[victim_way]) begin
            evict = 1'b1;
          end
          else if (victim_any) begin
            write_way = 1'b1;
          end
          else begin
            commit_update   = 1'b1;
            commit_state    = buffer_dirty[s1_buffer] ? LB_WB_SEND : LB_FREE;
            commit_answered = owner_valid[s1_buffer];
            compare_out.from_buffer = owner_valid[s1_buffer];
            compare_out.response    = owner_valid[s1_buffer];
          end

          if (write_way) begin
            commit_update           = 1'b1;
            commit_state            = LB_FREE;
            commit_answered         = owner_valid[s1_buffer];
            compare_out.data_en     = 1'b1;
            compare_out.data_we     = 1'b1;
            compare_out.from_buffer = owner_valid[s1_buffer];
            compare_out.response    = owner_valid[s1_buffer];
            compare_out.tag_we      = !hit_any || |way_single;
            compare_out.tag_replace = 1'b1;
            field_update            = 1'b1;
            if (buffer_dirty[s1_buffer]) begin
              field_state = ST_DIRTY;
            end
            else if (hit_any) begin
              field_state = state_row[STATE_FIELD_W * hit_way +: 2];
            end
            else begin
              field_state = ST_CLEAN;
            end
            lru_touch = 1'b1;
          end

          // a Dirty victim takes this slot, and the install comes back to the pinned way
          if (evict) begin
            claim_use              = 1'b1;
            claim_state            = LB_WB_LOAD;
            claim_from_row         = 1'b1;
            commit_update          = 1'b1;
            commit_state           = LB_READY;
            commit_pin             = 1'b1;
            commit_pin_way         = victim_way;
            compare_out.data_en    = 1'b1;
            compare_out.to_buffer  = 1'b1;
            compare_out.data_event = 1'b1;
            compare_out.way        = victim_way;
            field_update           = 1'b1;
            field_state            = ST_INVALID;
          end
        end

        OP_MERGE: begin
          if (!writeback_conflict) begin
            commit_update = 1'b1;
            if (hit_any) begin
              commit_state           = LB_MERGE;
              commit_pin             = 1'b1;
              compare_out.data_en    = 1'b1;
              compare_out.to_buffer  = 1'b1;
              compare_out.data_event = 1'b1;
            end
            else begin
              commit_state = LB_FETCH;
            end
          end
        end

        OP_STEP: begin
          if (s1_forced) begin
            step_done = 1'b1;
          end
          else if (walk_drain && walk_index[2:0] == 3'd7 && step_set_buffered) begin
            step_done = 1'b0;
          end
          else if (step_line_known && match_any) begin
            step_done = 1'b0;
          end
          else if (way_dirty[s1_way] && !way_double[s1_way]) begin
            step_done              = 1'b1;
            claim_use              = 1'b1;
            claim_state            = LB_WB_LOAD;
            claim_from_row         = 1'b1;
            compare_out.data_en    = 1'b1;
            compare_out.to_buffer  = 1'b1;
            compare_out.data_event = 1'b1;
            field_update           = 1'b1;
            field_state            = ST_INVALID;
          end
          else begin
            step_done    = 1'b1;
            field_update = way_valid[s1_way] || way_parity_error[s1_way];
            field_state  = ST_INVALID;
          end
        end

        OP_FIX: begin
          compare_out.tag_we  = lookup && |way_single;
        end

        OP_MARCH: begin
          compare_out.march       = 1'b1;
          compare_out.march_write = s1_march_write;
          compare_out.march_value = s1_march_value;
          compare_out.march_row   = s1_march_row;
          compare_out.data_en     = 1'b1;
          compare_out.data_we     = s1_march_write;
          compare_out.way         = '0;
        end

        default: begin
          compare_out.valid = 1'b0;
        end
      endcase
    end

    // the new state row is built at the data stage
    compare_out.state_we     = field_update || lru_touch;
    compare_out.state_old    = state_row[31:0];
    compare_out.field_update = field_update;
    compare_out.field_state  = field_state;
    compare_out.lru_touch    = lru_touch;
    compare_out.lru_bits     = lru_bits;

    rsp_release = s1_valid && s1_response && !compare_out.response;
  end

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
    s2_tag_row = s2.tag_row;
    for (int w = 0; w < WAYS; w++) begin
      if (s2.tag_replace && s2.way == 3'(w)) begin
        s2_tag_row[TAG_CODE_W * w +: TAG_CODE_W] = s2.tag_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2 <= '0;
      s3 <= '0;
    end
    else begin
      s2             <= compare_out;
      s3.valid       <= s2.valid;
      s3.march       <= s2.march;
      s3.march_write <= s2.march_write;
      s3.march_value <= s2.march_value;
      s3.march_row   <= s2.march_row;
      s3.set         <= s2.set;
      s3.way         <= s2.way;
      s3.state_row   <= s2_state_row[31:0];
      s3.tag_we      <= s2.tag_we;
      s3.tag_row     <= s2_tag_row;
      s3.data_en     <= s2.data_en;
      s3.data_we     <= s2.data_we;
      s3.buffer      <= s2.buffer;
      s3.from_buffer <= s2.from_buffer;
      s3.response    <= s2.response;
      s3.id          <= s2.id;
      s3.to_buffer   <= s2.to_buffer;
      s3.target      <= s2.target;
      s3.data_event  <= s2.data_event;
    end
  end

  // Corrected-tag write-back request. It is recorded one edge after the compare,
  // once s2 tells whether the lookup wrote its tag row anyway.
  logic fix_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_seen <= 1'b0;
    end
    else begin
      fix_seen <= lookup && s1_kind != OP_FIX && |way_single;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_set   <= '0;
    end
    else if (fix_seen && !(s2.valid && s2.tag_we) && !fix_valid) begin
      fix_valid <= 1'b1;
      fix_set   <= s2.set;
    end
    else if (source == SRC_FIX) begin
      fix_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // data stage

  logic [511:0] write_line;
  logic [127:0] march_pattern_data;
  logic         data_access;
  logic [7:0]   data_addr;
  logic [1:0]   half_enable;
  logic [127:0] data_wdata [4];
  logic [63:0]  check_wdata;

  assign write_line = buffer_data[s2.buffer];

  assign march_pattern_data = DATA_ROW_W'(checkerboard(s2.march_row, s2.march_value));
  assign data_access        = s2.valid && s2.data_en && !scan_en;
  assign data_addr          = s2.march ? s2.march_row : {s2.set, s2.way[1:0]};
  assign half_enable[0]     = data_access && (s2.march || !s2.way[2]);
  assign half_enable[1]     = data_access && (s2.march || s2.way[2]);
  assign check_wdata        = s2.march ? march_pattern_data[63:0] : s2.write_check;

  for (genvar k = 0; k < 4; k++) begin : g_bank_write
    assign data_wdata[k] = s2.march ? march_pattern_data : write_line[128 * k +: 128];
  end

  logic [511:0] data_rdata_h0;
  logic [511:0] data_rdata_h1;
  logic [127:0] data_rdata_b0_h0;
  logic [127:0] data_rdata_b0_h1;
  logic [127:0] data_rdata_b1_h0;
  logic [127:0] data_rdata_b1_h1;
  logic [127:0] data_rdata_b2_h0;
  logic [127:0] data_rdata_b2_h1;
  logic [127:0] data_rdata_b3_h0;
  logic [127:0] data_rdata_b3_h1;
  logic [63:0]  check_rdata_h0;
  logic [63:0]  check_rdata_h1;

  assign data_rdata_h0 = {data_rdata_b3_h0, data_rdata_b2_h0, data_rdata_b1_h0, data_rdata_b0_h0};
  assign data_rdata_h1 = {data_rdata_b3_h1, data_rdata_b2_h1, data_rdata_b1_h1, data_rdata_b0_h1};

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

  // ---------------------------------------------------------------------------
  // return and correction

  logic         capture;
  logic         capture_test;
  logic         capture_raw;
  logic [511:0] response_line;
  logic [255:0] beat0_source;
  logic [255:0] beat1_source;
  logic [31:0]  beat0_source_syndrome;
  logic [31:0]  beat1_mid_syndrome;
  logic [255:0] beat0_data;
  logic [31:0]  beat0_syndrome;
  logic [3:0]   beat0_poison;
  logic [255:0] beat1_mid_data;
  logic [31:0]  beat1_mid_check;
  logic [3:0]   beat1_mid_poison;
  logic [255:0] beat1_data;
  logic [31:0]  beat1_syndrome;
  logic [3:0]   beat1_poison;

  assign capture_test  = s3.valid && s3.march && !s3.march_write && prodtest_active;
  assign capture       = s3.valid && (s3.from_buffer || (s3.data_en && !s3.data_we && !s3.march) || capture_test);
  assign capture_raw   = s3.from_buffer || capture_test;
  assign response_line = buffer_data[s3.buffer];

  // a raw beat 1 needs zero syndromes in the middle of the column
  logic s4_raw;

  always_ff @(posedge clk) begin
    s4_raw <= capture_raw;
  end

  // Beat sources: the line buffer or the half of the way. The half select is
  // registered four times over, one copy for each word, to split its fanout.
  logic [3:0]   return_half;
  logic [255:0] beat0_array;
  logic [31:0]  beat0_array_check;
  logic [255:0] beat1_array;
  logic [31:0]  beat1_array_check;

  always_ff @(posedge clk) begin
    return_half <= {4{s2.way[2]}};
  end

  for (genvar w = 0; w < 4; w++) begin : g_return_word
    assign beat0_array[64 * w +: 64]     = return_half[w] ? data_rdata_h1[64 * w +: 64]
                                                          : data_rdata_h0[64 * w +: 64];
    assign beat1_array[64 * w +: 64]     = return_half[w] ? data_rdata_h1[256 + 64 * w +: 64]
                                                          : data_rdata_h0[256 + 64 * w +: 64];
    assign beat0_array_check[8 * w +: 8] = return_half[w] ? check_rdata_h1[8 * w +: 8]
                                                          : check_rdata_h0[8 * w +: 8];
    assign beat1_array_check[8 * w +: 8] = return_half[w] ? check_rdata_h1[32 + 8 * w +: 8]
                                                          : check_rdata_h0[32 + 8 * w +: 8];
  end

  assign beat0_source = s3.from_buffer ? response_line[255:0] : beat0_array;
  assign beat1_source = s3.from_buffer ? response_line[511:256] : beat1_array;

  // Syndromes are taken one edge ahead of the correction, beat 0 from the macro
  // outputs and beat 1 from its register in the middle of the column.
  l2_slice_beat_syndrome u_beat0_syndrome (
    .data     (beat0_array),
    .check    (beat0_array_check),
    .raw      (capture_raw),
    .syndrome (beat0_source_syndrome)
  );

  l2_slice_beat_syndrome u_beat1_syndrome (
    .data     (beat1_mid_data),
    .check    (beat1_mid_check),
    .raw      (s4_raw),
    .syndrome (beat1_mid_syndrome)
  );

  // beat 0 is registered at the north end, beat 1 in the middle of the column
  always_ff @(posedge clk) begin
    if (capture) begin
      beat0_data       <= beat0_source;
      beat0_syndrome   <= beat0_source_syndrome;
      beat0_poison     <= s3.from_buffer ? poison_effective[s3.buffer][3:0] : 4'b0000;
      beat1_mid_data   <= beat1_source;
      beat1_mid_check  <= beat1_array_check;
      beat1_mid_poison <= s3.from_buffer ? poison_effective[s3.buffer][7:4] : 4'b0000;
    end
    if (s4.valid) begin
      beat1_data     <= beat1_mid_data;
      beat1_syndrome <= beat1_mid_syndrome;
      beat1_poison   <= beat1_mid_poison;
    end
  end

  return_t capture_out;

  always_comb begin
    capture_out            = '0;
    capture_out.valid      = capture;
    capture_out.response   = s3.response;
    capture_out.test       = capture_test;
    capture_out.id         = s3.id;
    capture_out.to_buffer  = s3.to_buffer;
    capture_out.target     = s3.target;
    capture_out.data_event = s3.data_event;
    capture_out.way        = s3.way;
    capture_out.set        = s3.set;
  end

  logic [255:0] beat0_fixed;
  logic         beat0_single;
  logic [3:0]   beat0_double;
  logic [255:0] beat1_fixed;
  logic         beat1_single;
  logic [3:0]   beat1_double;
  logic         s5_single;
  logic         s5_double;

  l2_slice_beat_decode u_beat0_decode (
    .data     (beat0_data),
    .syndrome (beat0_syndrome),
    .poison   (beat0_poison),
    .fixed    (beat0_fixed),
    .single   (beat0_single),
    .double   (beat0_double)
  );

  l2_slice_beat_decode u_beat1_decode (
    .data     (beat1_data),
    .syndrome (beat1_syndrome),
    .poison   (beat1_poison),
    .fixed    (beat1_fixed),
    .single   (beat1_single),
    .double   (beat1_double)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4        <= '0;
      s5        <= '0;
      s5_single <= 1'b0;
      s5_double <= 1'b0;
    end
    else begin
      s4        <= capture_out;
      s5        <= s4;
      s5_single <= beat0_single;
      s5_double <= |beat0_double;
    end
  end

  // corrected beats back to the line buffers
  logic         return0_valid;
  index_t       return0_target;
  logic [255:0] return0_data;
  logic [3:0]   return0_double;
  logic         return1_valid;
  index_t       return1_target;
  logic [255:0] return1_data;
  logic [3:0]   return1_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return0_valid <= 1'b0;
      return1_valid <= 1'b0;
    end
    else begin
      return0_valid <= s4.valid && s4.to_buffer;
      return1_valid <= s5.valid && s5.to_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (s4.valid && s4.to_buffer) begin
      return0_target <= s4.target;
      return0_data   <= beat0_fixed;
      return0_double <= beat0_double;
    end
    if (s5.valid && s5.to_buffer) begin
      return1_target <= s5.target;
      return1_data   <= beat1_fixed;
      return1_double <= beat1_double;
    end
  end

  // response queue
  logic         rsp_push;
  logic [5:0]   rsp_push_id;
  logic         rsp_push_beat;
  logic [255:0] rsp_push_data;
  logic         rsp_push_error;
  logic         rsp_push_test;
  logic         rsp_beat0;

  assign rsp_beat0      = s4.valid && (s4.response || s4.test);
  assign rsp_push       = rsp_beat0 || (s5.valid && s5.response && !s5.test);
  assign rsp_push_id    = rsp_beat0 ? s4.id : s5.id;
  assign rsp_push_beat  = !rsp_beat0;
  assign rsp_push_data  = rsp_beat0 ? beat0_fixed : beat1_fixed;
  assign rsp_push_error = rsp_beat0 ? |beat0_double && !s4.test : |beat1_double;
  assign rsp_push_test  = rsp_beat0 && s4.test;

  l2_slice_response_queue #(
    .DEPTH (RSP_BEATS)
  ) u_response_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rsp_push),
    .push_id    (rsp_push_id),
    .push_beat  (rsp_push_beat),
    .push_data  (rsp_push_data),
    .push_error (rsp_push_error),
    .push_test  (rsp_push_test),
    .ready      (cl_rsp_ready),
    .valid      (cl_rsp_valid),
    .id         (cl_rsp_id),
    .beat       (cl_rsp_beat),
    .data       (cl_rsp_data),
    .error      (cl_rsp_error),
    .test       (cl_rsp_test)
  );

  // Beats reserved from issue until they leave the port. A reservation that the
  // compare stage gives back is returned one edge later, off the compare path.
  logic rsp_release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_count     <= '0;
      rsp_release_q <= 1'b0;
    end
    else begin
      rsp_release_q <= rsp_release;
      rsp_count     <= rsp_count + (issue_response ? 4'd2 : 4'd0) - (rsp_release_q ? 4'd2 : 4'd0)
                       - 4'(cl_rsp_valid && cl_rsp_ready && !cl_rsp_test);
    end
  end

  // ---------------------------------------------------------------------------
  // memory side

  // inputs registered at the pins
  logic         fill_valid;
  logic [2:0]   fill_id;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic         wb_ack;
  logic [2:0]   wb_ack_id;
  logic         rd_credit;
  logic         wb_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      wb_ack     <= 1'b0;
      rd_credit  <= 1'b0;
      wb_credit  <= 1'b0;
    end
    else begin
      fill_valid <= mem_fill_valid;
      wb_ack     <= mem_wb_ack;
      rd_credit  <= mem_rd_credit;
      wb_credit  <= mem_wb_credit;
    end
  end

  always_ff @(posedge clk) begin
    fill_id   <= mem_fill_id;
    fill_beat <= mem_fill_beat;
    fill_data <= mem_fill_data;
    wb_ack_id <= mem_wb_ack_id;
  end

  index_t     fill_index;
  index_t     ack_index;
  logic       fill_accept;
  logic       fill_drop;
  logic       ack_accept;
  logic [4:0] read_credits;
  logic [4:0] wb_credits;
  logic       read_send;
  index_t     read_index;
  logic       wb_active;
  index_t     wb_index;
  logic       wb_start;
  index_t     wb_pick;

  assign fill_index  = index_t'(fill_id);
  assign ack_index   = index_t'(wb_ack_id);
  assign fill_accept = fill_valid && 32'(fill_id) < LINE_BUFFERS
                       && buffer_state[fill_index] == LB_FETCH && read_sent[fill_index]
                       && !fill_beats[fill_index][fill_beat];
  assign fill_drop   = fill_valid && !fill_accept;
  assign ack_accept  = wb_ack && 32'(wb_ack_id) < LINE_BUFFERS
                       && buffer_state[ack_index] == LB_WB_ACK;

  always_comb begin
    read_send  = 1'b0;
    read_index = '0;
    wb_start   = 1'b0;
    wb_pick    = '0;
    for (int b = LINE_BUFFERS - 1; b >= 0; b--) begin
      if (buffer_state[b] == LB_FETCH && !read_sent[b] && read_credits != '0) begin
        read_send  = 1'b1;
        read_index = index_t'(b);
      end
      if (buffer_state[b] == LB_WB_SEND && !wb_active && wb_credits != '0) begin
        wb_start = 1'b1;
        wb_pick  = index_t'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits  <= '0;
      wb_credits    <= '0;
      mem_rd_valid  <= 1'b0;
      mem_wb_valid  <= 1'b0;
      wb_active     <= 1'b0;
    end
    else begin
      read_credits <= read_credits + 5'(rd_credit) - 5'(read_send);
      wb_credits   <= wb_credits + 5'(wb_credit) - 5'(wb_start);
      mem_rd_valid <= read_send;
      mem_wb_valid <= wb_start || wb_active;
      wb_active    <= wb_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_send) begin
      mem_rd_id   <= 3'(read_index);
      mem_rd_line <= buffer_line[read_index];
    end
    if (wb_start) begin
      wb_index      <= wb_pick;
      mem_wb_id     <= 3'(wb_pick);
      mem_wb_beat   <= 1'b0;
      mem_wb_line   <= buffer_line[wb_pick];
      mem_wb_data   <= buffer_data[wb_pick][255:0];
      mem_wb_poison <= poison_effective[wb_pick][3:0];
    end
    else if (wb_active) begin
      mem_wb_beat   <= 1'b1;
      mem_wb_data   <= buffer_data[wb_index][511:256];
      mem_wb_poison <= poison_effective[wb_index][7:4];
    end
  end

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

  // ---------------------------------------------------------------------------
  // wait queue and snoop responses

  logic wait_push_valid;

  assign wait_push_valid = s1_valid && wait_push && !s1_again;

  l2_slice_wait_queue #(
    .LINE_BUFFERS (LINE_BUFFERS),
    .DEPTH        (WAIT_ENTRIES)
  ) u_wait_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (wait_push_valid),
    .push_snoop       (wait_push_snoop),
    .push_id          (s1_id),
    .push_line        (s1_line),
    .push_inv         (s1_inv),
    .push_any         (wait_push_any),
    .push_buffer      (wait_push_buffer),
    .issue            (source == SRC_WAIT),
    .issue_index      (wait_pick_index),
    .again_wait       (s1_valid && s1_again && wait_push),
    .again_done       (s1_valid && s1_again && !wait_push),
    .buffer_busy      (buffer_busy),
    .buffer_line      (buffer_line_flat),
    .fill_buffer_free (claim_fill_ok),
    .any_buffer_free  (claim_any_ok),
    .push_before      (s1_before_snoop || (cl_snp_req_valid && cl_snp_req_ready)),
    .snoop_accept     (cl_snp_req_valid && cl_snp_req_ready),
    .probe_line       (request_line_next),
    .probe_hit        (wait_probe_hit),
    .behind_line      (s1_line),
    .behind_hit       (wait_behind_hit),
    .behind_older_hit (wait_behind_older_hit),
    .pick_valid       (wait_pick_valid),
    .pick_index       (wait_pick_index),
    .pick_snoop       (wait_pick_snoop),
    .pick_id          (wait_pick_id),
    .pick_line        (wait_pick_line),
    .pick_inv         (wait_pick_inv),
    .pick_before      (wait_pick_before),
    .under_test       (under_test),
    .pick_forced      (wait_pick_forced),
    .count            (wait_count)
  );

  logic       ack_reply;
  logic       reply_valid;
  logic       reply_settled;
  logic [3:0] reply_id;
  logic       reply_hit;

  assign ack_reply = ack_accept && snoop_waiting[ack_index];

  // snoop answers of the compare enter the queue one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid   <= 1'b0;
      reply_settled <= 1'b0;
    end
    else begin
      reply_valid   <= s1_valid && snoop_reply;
      reply_settled <= s1_valid && s1_kind == OP_SNOOP && snoop_settled;
    end
  end

  always_ff @(posedge clk) begin
    reply_id  <= s1_id[3:0];
    reply_hit <= snoop_reply_hit;
  end

  l2_slice_snoop_queue #(
    .DEPTH (SNOOP_ENTRIES)
  ) u_snoop_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .first_valid  (reply_valid),
    .first_id     (reply_id),
    .first_hit    (reply_hit),
    .first_dirty  (1'b0),
    .second_valid (ack_reply),
    .second_id    (snoop_owner[ack_index]),
    .second_hit   (1'b1),
    .second_dirty (1'b1),
    .ready        (cl_snp_rsp_ready),
    .valid        (cl_snp_rsp_valid),
    .id           (cl_snp_rsp_id),
    .hit          (cl_snp_rsp_hit),
    .dirty        (cl_snp_rsp_dirty),
    .count        (snoop_count)
  );

  // snoops issued whose response has not been queued yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_pending <= '0;
    end
    else begin
      snoop_pending <= snoop_pending + 3'(issue_kind == OP_SNOOP)
                       - 3'(reply_settled) - 3'(ack_reply);
    end
  end

  // ---------------------------------------------------------------------------
  // commands, lock, drain and evacuation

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_turn <= 1'b0;
    end
    else begin
      march_turn <= march_busy && !march_turn;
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

  // ---------------------------------------------------------------------------
  // error events

  logic [3:0]  event_valid;
  logic [47:0] event_data;
  logic        report;
  logic        data_event_valid;
  logic [2:0]  data_event_kind;

  logic [2:0]  data_event_way;
  logic [5:0]  data_event_set;
  logic        tag_event_q;
  logic        state_event_q;
  logic [11:0] tag_event_data;
  logic [11:0] state_event_data;

  assign report = lookup && s1_kind != OP_FIX;

  // compare-stage events enter the queue one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_event_q   <= 1'b0;
      state_event_q <= 1'b0;
    end
    else begin
      tag_event_q   <= report && tag_event_valid;
      state_event_q <= report && state_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_event_data   <= {tag_event_kind, tag_event_way, s1_set};
    state_event_data <= {state_event_kind, state_event_way, s1_set};
  end

  // the data event of a line is registered once both beats are decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_event_valid <= 1'b0;
    end
    else begin
      data_event_valid <= s5.valid && s5.data_event && (s5_single || s5_double || beat1_single || |beat1_double);
    end
  end

  always_ff @(posedge clk) begin
    data_event_kind <= (s5_double || |beat1_double) ? ERR_DATA_UNCORR : ERR_DATA_CORR;
    data_event_way  <= s5.way;
    data_event_set  <= s5.set;
  end

  assign event_valid = {fill_drop, data_event_valid, state_event_q, tag_event_q};
  assign event_data  = {ERR_FILL_DROP, 3'b000, 6'b000000,
                        data_event_kind, data_event_way, data_event_set,
                        state_event_data, tag_event_data};

  l2_slice_event_queue u_event_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (event_valid),
    .in_event  (event_data),
    .out_valid (ctl_err_valid),
    .out_kind  (ctl_err_kind),
    .out_way   (ctl_err_way),
    .out_set   (ctl_err_set)
  );

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
