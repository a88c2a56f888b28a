// Request pipeline of the slice
//
// The arbiter picks one operation a cycle from the accept registers, the line
// buffers, the wait queue, the drain walker and the corrected-tag write-back, and
// the tag and state rows of its set are read on the issue edge. At compare the rows
// that the two operations ahead have not written yet are bypassed, the tags are
// compared, and the decisions for the line buffers, the wait queue and the macros
// are taken. The operation then moves on as s2 to the data stage and as s3 beyond.

module l2_slice_pipeline
  import l2_pkg::*;
  import l2_slice_pkg::*;
#(
  parameter int LINE_BUFFERS = 2,
  parameter int RSP_BEATS = 7,
  parameter int WAIT_ENTRIES = 5,
  parameter int READ_WAITS = 4,
  parameter int SNOOP_ENTRIES = 4,
  parameter type index_t = logic,
  parameter type stage_t = logic,
  parameter type late_t = logic
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               cl_req_valid,
  input  logic [5:0]                         cl_req_id,
  input  logic                               cl_req_write,
  input  logic [30:0]                        cl_req_line,
  input  logic                               cl_req_beat,
  input  logic [255:0]                       cl_req_wdata,
  input  logic [31:0]                        cl_req_wstrb,
  input  logic                               cl_snp_req_valid,
  input  logic [3:0]                         cl_snp_req_id,
  input  logic [30:0]                        cl_snp_req_line,
  input  logic                               cl_snp_req_inv,
  input  logic                               scan_en,
  input  logic                               reset_seen,
  input  logic                               init_active,
  input  logic                               init_done,
  input  logic [5:0]                         init_set,
  input  logic [2:0]                         cmd_op_in,
  input  logic                               cmd_accept,
  input  logic                               cmd_active,
  input  logic [2:0]                         cmd_op,
  input  logic [2:0]                         cmd_range,
  input  logic [2:0]                         cmd_way,
  input  logic [5:0]                         walk_index,
  input  logic                               prodtest_active,
  input  logic                               march_turn,
  input  logic                               march_busy,
  input  logic                               march_op_valid,
  input  logic                               march_op_write,
  input  logic                               march_op_value,
  input  logic [7:0]                         march_op_row,
  input  logic                               march_op_tagstate,
  input  logic                               march_op_reinit,
  input  buffer_state_t                      buffer_state [LINE_BUFFERS],
  input  logic [30:0]                        buffer_line [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0]            buffer_dirty,
  input  logic [LINE_BUFFERS-1:0]            buffer_full,
  input  logic [LINE_BUFFERS-1:0]            owner_valid,
  input  logic [5:0]                         owner_id [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0]            pin_valid,
  input  logic [2:0]                         pin_way [LINE_BUFFERS],
  input  logic [2:0]                         gather_timer [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0]            urgent,
  input  logic [LINE_BUFFERS-1:0]            buffer_busy,
  input  logic [LINE_BUFFERS-1:0]            buffer_mergeable,
  input  logic [LINE_BUFFERS-1:0]            buffer_writeback,
  input  logic [LINE_BUFFERS-1:0]            free_fill,
  input  logic [31*LINE_BUFFERS-1:0]         buffer_line_flat,
  input  logic [63:0]                        s2_state_row,
  input  logic [255:0]                       s2_tag_row,
  input  logic [3:0]                         rsp_count,
  input  logic [2:0]                         snoop_pending,
  input  logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoop_count,
  input  logic [255:0]                       tag_rdata,
  input  logic [63:0]                        state_rdata,
  input  logic [7:0]                         quarantine,
  input  logic [63:0]                        under_test,
  input  logic [30:0]                        line_view [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0]            owner_view,
  input  logic [LINE_BUFFERS-1:0]            commit_here,
  input  logic                               claim_fill_ok,
  input  index_t                             claim_fill_index,
  input  logic                               claim_any_ok,
  input  index_t                             claim_any_index,
  input  logic [7:0]                         pinned,
  input  logic                               allocatable,
  input  logic [63:0]                        compare_check,
  output logic                               cl_req_ready,
  output logic                               cl_snp_req_ready,
  output logic                               march_grant,
  output logic                               s1_valid,
  output op_t                                s1_kind,
  output logic [30:0]                        s1_line,
  output logic [5:0]                         s1_set,
  output logic [5:0]                         s1_id,
  output logic                               s1_beat,
  output logic [255:0]                       s1_wdata,
  output logic [31:0]                        s1_wstrb,
  output index_t                             s1_buffer,
  output logic                               s1_claim_valid,
  output index_t                             s1_claim,
  output logic                               s1_forced,
  output logic                               s1_march_write,
  output logic                               s1_march_value,
  output logic [7:0]                         s1_march_row,
  output logic                               s1_march_tagstate,
  output stage_t                             s2,
  output late_t                              s3,
  output index_t                             buffer_pick,
  output logic                               walk_drain,
  output logic                               step_skip,
  output op_t                                issue_kind,
  output logic                               issue_response,
  output logic                               tag_en,
  output logic                               tag_we,
  output logic [5:0]                         tag_addr,
  output logic [255:0]                       tag_wdata,
  output logic                               state_ren,
  output logic [5:0]                         state_raddr,
  output logic                               state_wen,
  output logic [5:0]                         state_waddr,
  output logic [63:0]                        state_wdata,
  output logic                               tag_event_valid,
  output logic [2:0]                         tag_event_kind,
  output logic [2:0]                         tag_event_way,
  output logic                               state_event_valid,
  output logic [2:0]                         state_event_kind,
  output logic [2:0]                         state_event_way,
  output logic                               lookup,
  output index_t                             match_index,
  output logic                               merge_found,
  output logic                               rsp_release,
  output logic                               wait_push,
  output logic                               claim_use,
  output buffer_state_t                      claim_state,
  output logic                               claim_from_row,
  output logic                               claim_owner,
  output logic                               claim_snoop,
  output logic                               commit_update,
  output buffer_state_t                      commit_state,
  output logic                               commit_pin,
  output logic [2:0]                         commit_pin_way,
  output logic                               commit_answered,
  output logic                               merge_write,
  output index_t                             merge_buffer,
  output logic                               urgent_set,
  output logic                               snoop_reply,
  output logic                               snoop_reply_hit,
  output logic                               snoop_settled,
  output logic                               step_done
);

  localparam int WAIT_INDEX_W = $clog2(WAIT_ENTRIES);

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
  // issue

  logic                    s1_chain;
  logic                    s1_response;
  logic                    s1_wait;
  logic                    s1_again;
  logic [$clog2(WAIT_ENTRIES+1)-1:0] wait_count;
  logic                    fix_valid;
  logic [5:0]              fix_set;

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
  logic [LINE_BUFFERS-1:0] buffer_installing;
  logic                    buffer_pick_valid;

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

    // install at compare, which may free the buffer
    assign buffer_installing[b] = s1_valid && s1_kind == OP_INSTALL && s1_buffer == index_t'(b);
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
  logic       walk_evacuate;
  logic [5:0] step_set;
  logic [2:0] step_way;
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
  logic write_buffered;
  logic write_chain;
  logic write_two_ahead;
  logic write_two_ahead_next;
  logic [LINE_BUFFERS-1:0] line_buffered;
  logic [LINE_BUFFERS-1:0] line_next_match;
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
    write_two_ahead   <= write_two_ahead_next;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      lands_line[b]    <= line_view[b] == request_line;
      line_buffered[b] <= buffer_mergeable[b] && line_next_match[b];
    end
  end

  assign write_two_ahead_next = s1_valid && s1_kind == OP_WRITE && s1_chain && s1_line == request_line_next;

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

  // A write also needs no free buffer when its line's buffer takes writes, or when
  // the write two slots ahead holds one of its line, as long as that buffer cannot
  // leave the writable states before this write's compare. A buffer stays in them
  // while it keeps the line, except through an install at compare. The line match
  // is registered, so a buffer claimed on the last edge is only found through the
  // write two slots ahead.
  assign write_buffered = write_two_ahead || |(line_buffered & buffer_mergeable & ~buffer_installing);
  assign write_chain    = |request_wstrb || write_follows || write_buffered;

  assign request_can_issue = request_valid
                             && (request_write ? (claim_fill_ok || write_follows || write_buffered) && !write_held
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
  logic [30:0]  issue_line;
  logic [5:0]   issue_id;
  logic         issue_inv;
  logic         issue_claim_valid;
  index_t       issue_claim;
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
  logic                    buffered_next;
  logic [LINE_BUFFERS-1:0] buffer_issuing;
  logic                    lookup_ahead;
  logic [3:0]              wait_upper;

  always_comb begin
    claim_now = '0;
    if (issue_claim_valid) begin
      claim_now[issue_claim] = 1'b1;
    end
    owner_match_next = 1'b0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      line_next_match[b] = line_view[b] == request_line_next;
      buffer_issuing[b]  = source == SRC_BUFFER && buffer_pick == index_t'(b);
      if (buffer_busy[b] && owner_view[b] && line_next_match[b]) begin
        owner_match_next = 1'b1;
      end
    end
  end

  assign fill_free_next   = |(free_fill & ~claim_now);
  assign write_ahead_next = source == SRC_REQUEST && request_write && write_chain
                            && request_line == request_line_next;

  // A buffer of the line that no install at compare or issued now takes away is
  // still writable on the next edge.
  assign buffered_next    = |(buffer_mergeable & line_next_match & ~buffer_installing & ~buffer_issuing);
  assign lookup_ahead     = (s1_valid && (s1_kind == OP_READ || s1_kind == OP_SNOOP))
                            || issue_kind == OP_READ || issue_kind == OP_SNOOP;
  assign wait_upper       = 4'(wait_count) + 4'(s1_valid && s1_wait && !s1_again)
                            + 4'(issue_wait && source != SRC_WAIT);

  assign go_slot  = init_done && !init_active && !(march_busy && !march_turn) && !prodtest_active
                    && !(cmd_active && cmd_op == CMD_PRODTEST);
  assign go_read  = !(s2.valid && s2.tag_we) && !issue_response && rsp_count <= 4'(RSP_BEATS - 2)
                    && 32'(wait_upper) < READ_WAITS;
  assign go_write = (fill_free_next || write_ahead_next || write_two_ahead_next || buffered_next)
                    && wait_count == '0 && !lookup_ahead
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
      s1_chain <= write_chain;
    end
  end

  logic [31:0]             s1_code;
  logic                    s1_inv;
  logic [2:0]              s1_way;
  logic                    s1_before_snoop;
  stage_t                  compare_out;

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

  logic        hit_any;
  logic        commit_op;
  logic [30:0] step_line;
  logic        step_line_known;
  logic [30:0] compare_line;
  logic [LINE_BUFFERS-1:0] line_match;
  logic        match_any;
  index_t      merge_index;
  logic        writeback_conflict;

  assign lookup    = s1_valid && !s1_forced
                     && (s1_kind == OP_READ || s1_kind == OP_SNOOP || s1_kind == OP_INSTALL
                         || s1_kind == OP_MERGE || s1_kind == OP_STEP || s1_kind == OP_FIX);
  assign hit_any   = lookup && |way_hit;
  assign commit_op = s1_kind == OP_INSTALL || s1_kind == OP_MERGE;

  // A pinned way takes the install only while the set can still allocate and the
  // way is not quarantined. The drain may have passed the set, or the way may have
  // been quarantined while the victim was written back, and the install then
  // chooses again.
  logic pin_usable;

  assign pin_usable = pin_valid[s1_buffer] && allocatable && !quarantine[pin_way[s1_buffer]];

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
    else if (s1_kind == OP_INSTALL && pin_usable) begin
      target_way = pin_way[s1_buffer];
    end
    else begin
      target_way = victim_way;
    end
  end

  // decisions
  logic          field_update;
  logic [1:0]    field_state;
  logic          lru_touch;
  logic          wait_push_snoop;
  logic          wait_push_any;
  logic [2:0]    wait_push_buffer;
  logic          write_way;
  logic          evict;
  logic          wait_behind_hit;
  logic          wait_again_behind;
  logic          wait_behind_older_hit;
  logic          lru_repair;

  // A lookup that reports an LRU parity event (every lookup but a tag fix) writes
  // the set's tree back as zeros with good parity in its own state write, so the
  // event is reported once. The state macro has a write port of its own, so the
  // repair needs no slot.
  assign lru_repair = lookup && s1_kind != OP_FIX && state_event_valid && state_event_kind == ERR_LRU_PAR;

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
                                || (snoop_valid && snoop_line == s1_line && !s1_before_snoop)
                                || (s1_again && wait_again_behind))) begin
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
          else if (hit_any || pin_usable) begin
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
    compare_out.state_we     = field_update || lru_touch || lru_repair;
    compare_out.state_old    = state_row[31:0];
    compare_out.field_update = field_update;
    compare_out.field_state  = field_state;
    compare_out.lru_touch    = lru_touch;
    compare_out.lru_repair   = lru_repair;
    compare_out.lru_bits     = lru_bits;

    rsp_release = s1_valid && s1_response && !compare_out.response;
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
  // wait queue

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
    .again_behind     (wait_again_behind),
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

endmodule
