// Slice testbench: every port of l2_slice driven and checked against the reference model

module l2_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2_pkg::*;
  import l2_ref_pkg::*;

  // Run settings

  // The configurations with more line buffers set the slice's default through this define,
  // so the bench takes the count from the same place.
`ifdef L2_SLICE_LINE_BUFFERS
  localparam int LINE_BUFFERS = `L2_SLICE_LINE_BUFFERS;
`else
  localparam int LINE_BUFFERS = 2;
`endif

  string       test_name;
  int          seed;
  real         period_ns;
  int          max_cycles;
  bit          started;
  logic [30:0] trace_line;
  bit          tracing;

  // Clock, reset and ports

  logic         clk;
  logic         rst_n;

  logic         cl_req_valid;
  logic         cl_req_ready;
  logic [5:0]   cl_req_id;
  logic         cl_req_write;
  logic [30:0]  cl_req_line;
  logic         cl_req_beat;
  logic [255:0] cl_req_wdata;
  logic [31:0]  cl_req_wstrb;

  logic         cl_rsp_valid;
  logic         cl_rsp_ready;
  logic [5:0]   cl_rsp_id;
  logic         cl_rsp_beat;
  logic [255:0] cl_rsp_data;
  logic         cl_rsp_error;
  logic         cl_rsp_test;

  logic         cl_snp_req_valid;
  logic         cl_snp_req_ready;
  logic [3:0]   cl_snp_req_id;
  logic [30:0]  cl_snp_req_line;
  logic         cl_snp_req_inv;
  logic         cl_snp_rsp_valid;
  logic         cl_snp_rsp_ready;
  logic [3:0]   cl_snp_rsp_id;
  logic         cl_snp_rsp_hit;
  logic         cl_snp_rsp_dirty;

  logic         mem_rd_valid;
  logic [2:0]   mem_rd_id;
  logic [30:0]  mem_rd_line;
  logic         mem_rd_credit;
  logic         mem_fill_valid;
  logic [2:0]   mem_fill_id;
  logic         mem_fill_beat;
  logic [255:0] mem_fill_data;
  logic         mem_wb_valid;
  logic [2:0]   mem_wb_id;
  logic         mem_wb_beat;
  logic [30:0]  mem_wb_line;
  logic [255:0] mem_wb_data;
  logic [3:0]   mem_wb_poison;
  logic         mem_wb_credit;
  logic         mem_wb_ack;
  logic [2:0]   mem_wb_ack_id;

  logic         ctl_cmd_valid;
  logic         ctl_cmd_ready;
  logic [2:0]   ctl_cmd_op;
  logic [2:0]   ctl_cmd_range;
  logic [2:0]   ctl_cmd_way;
  logic         ctl_done;
  logic [7:0]   ctl_march_fail;
  logic [7:0]   ctl_qmask;
  logic         ctl_err_valid;
  logic [2:0]   ctl_err_kind;
  logic [2:0]   ctl_err_way;
  logic [5:0]   ctl_err_set;

  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  l2_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cl_req_valid     (cl_req_valid),
    .cl_req_ready     (cl_req_ready),
    .cl_req_id        (cl_req_id),
    .cl_req_write     (cl_req_write),
    .cl_req_line      (cl_req_line),
    .cl_req_beat      (cl_req_beat),
    .cl_req_wdata     (cl_req_wdata),
    .cl_req_wstrb     (cl_req_wstrb),
    .cl_rsp_valid     (cl_rsp_valid),
    .cl_rsp_ready     (cl_rsp_ready),
    .cl_rsp_id        (cl_rsp_id),
    .cl_rsp_beat      (cl_rsp_beat),
    .cl_rsp_data      (cl_rsp_data),
    .cl_rsp_error     (cl_rsp_error),
    .cl_rsp_test      (cl_rsp_test),
    .cl_snp_req_valid (cl_snp_req_valid),
    .cl_snp_req_ready (cl_snp_req_ready),
    .cl_snp_req_id    (cl_snp_req_id),
    .cl_snp_req_line  (cl_snp_req_line),
    .cl_snp_req_inv   (cl_snp_req_inv),
    .cl_snp_rsp_valid (cl_snp_rsp_valid),
    .cl_snp_rsp_ready (cl_snp_rsp_ready),
    .cl_snp_rsp_id    (cl_snp_rsp_id),
    .cl_snp_rsp_hit   (cl_snp_rsp_hit),
    .cl_snp_rsp_dirty (cl_snp_rsp_dirty),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_line      (mem_rd_line),
    .mem_rd_credit    (mem_rd_credit),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .mem_wb_valid     (mem_wb_valid),
    .mem_wb_id        (mem_wb_id),
    .mem_wb_beat      (mem_wb_beat),
    .mem_wb_line      (mem_wb_line),
    .mem_wb_data      (mem_wb_data),
    .mem_wb_poison    (mem_wb_poison),
    .mem_wb_credit    (mem_wb_credit),
    .mem_wb_ack       (mem_wb_ack),
    .mem_wb_ack_id    (mem_wb_ack_id),
    .ctl_cmd_valid    (ctl_cmd_valid),
    .ctl_cmd_ready    (ctl_cmd_ready),
    .ctl_cmd_op       (ctl_cmd_op),
    .ctl_cmd_range    (ctl_cmd_range),
    .ctl_cmd_way      (ctl_cmd_way),
    .ctl_done         (ctl_done),
    .ctl_march_fail   (ctl_march_fail),
    .ctl_qmask        (ctl_qmask),
    .ctl_err_valid    (ctl_err_valid),
    .ctl_err_kind     (ctl_err_kind),
    .ctl_err_way      (ctl_err_way),
    .ctl_err_set      (ctl_err_set),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Bench state

  l2_ref_model  ref_model;
  int           cycle;
  int           bench_errors;
  int           last_progress;

  // own generator, so that every simulator draws the same traffic
  logic [31:0]  random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int index = 0; index < 8; index++) begin
      value[32*index +: 32] = random32();
    end
    return value;
  endfunction

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("BENCH ERROR @%0t cycle %0d: %s", $time, cycle, text);
    end
  endfunction

  function automatic void trace(logic [30:0] line, string text);
    if (tracing && line == trace_line) begin
      $display("TRACE cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [30:0] make_line(int tag, int set);
    logic [24:0] tag_bits;
    logic [5:0]  set_bits;
    tag_bits = tag[24:0];
    set_bits = set[5:0];
    return {tag_bits, set_bits};
  endfunction

  function automatic line_t full_line(logic [30:0] line);
    return {line, 3'b000};
  endfunction

  // Cluster requests

  typedef struct {
    bit           write;
    logic [30:0]  line;
    bit           beat;
    logic [255:0] data;
    logic [31:0]  strobes;
    bit           expect_hit;
    bit           stream;
  } request_t;

  request_t     request_queue[$];
  request_t     request_now;
  bit           request_busy;
  bit           hold_requests;
  int           request_gap;
  int           gap_left;
  int           next_id;
  int           requests_accepted;
  int           request_present_cycle;
  int           write_accept_cycle;
  int           read_accept_last;
  bit           recording_writes;
  int           write_accepts[$];
  bit           recording_snoops;

  bit           read_busy[64];
  int           read_accept_cycle[64];
  bit           read_expect_hit[64];
  bit           read_stream[64];
  int           read_ready_mark[64];
  int           id_returned[64];

  // Snoops

  typedef struct {
    logic [30:0]  line;
    bit           invalidate;
  } snoop_request_t;

  snoop_request_t snoop_queue[$];
  snoop_request_t snoop_now;
  bit           snoop_busy;
  bit           snoop_id_busy[16];
  int           next_snoop_id;
  int           snoops_accepted;
  int           snoop_accept_cycle[16];
  int           snoop_accept_last;
  int           snoop_hits;
  int           snoop_dirty;

  typedef struct {
    logic [30:0]  line;
    bit           invalidate;
    int           accept_cycle;
    int           response_cycle;
    bit           hit;
    bit           dirty;
  } snoop_record_t;

  snoop_record_t snoop_of_id[16];
  snoop_record_t snoop_log[$];

  // Responses

  int           rsp_ready_percent;
  int           snp_rsp_ready_percent;
  int           ready_low_cycles;
  int           worst_hit_latency;
  int           hits_measured;
  int           test_beats;
  int           test_beats_bad;
  int           first_test_beat_cycle;
  int           last_response_cycle;
  bit           beat_open;
  logic [5:0]   beat_open_id;
  int           beat_open_cycle;
  bit           rsp_waiting;
  logic [5:0]   rsp_saved_id;
  logic         rsp_saved_beat;
  logic [255:0] rsp_saved_data;
  logic         rsp_saved_error;
  bit           snp_rsp_waiting;
  logic [3:0]   snp_saved_id;
  logic [1:0]   snp_saved_flags;

  // streaming measurement
  int           stream_beats;
  int           stream_first;
  int           stream_last;
  real          worst_stream_rate;
  int           streams_measured;

  // Memory controller model

  typedef struct {
    int           id;
    logic [30:0]  line;
    logic [511:0] data;
    int           due;
    bit [1:0]     sent;
    bit           stale;
    int           serial;
  } fill_t;

  typedef struct {
    int           id;
    logic [30:0]  line;
    int           due;
    bit           stale;
  } ack_t;

  typedef struct {
    logic [30:0]  line;
    bit           beat;
  } fill_step_t;

  localparam int FILL_ORDERED = 0;
  localparam int FILL_RANDOM  = 1;
  localparam int FILL_SCRIPT  = 2;

  fill_t        fills[$];
  int           fill_serial;
  int           fill_driven;
  ack_t         acks[$];
  fill_step_t   fill_script[$];
  int           script_stall;
  int           script_bypassed;
  int           fill_mode;
  int           fill_latency_low;
  int           fill_latency_high;
  int           fill_latency_of_line[logic [30:0]];
  int           fill_start_cycle[logic [30:0]];
  int           ack_latency_low;
  int           ack_latency_high;
  int           read_slots;
  int           write_back_slots;
  int           read_credits_held;
  int           write_back_credits_held;
  int           read_credits_owed;
  int           write_back_credits_owed;
  bit           credits_enabled;
  bit           fill_waiting[8];
  bit           write_back_waiting[8];
  bit           write_back_open;
  int           write_back_open_id;
  logic [30:0]  write_back_open_line;
  logic [255:0] write_back_beat0;
  logic [3:0]   write_back_poison0;
  int           write_back_open_cycle;
  int           memory_reads;
  int           memory_write_backs;
  int           reads_of_line[logic [30:0]];
  int           stale_fill_beats_after_reset;
  bit           drop_fill_request;
  int           dropped_fills_sent;
  int           write_back_poison_words;
  logic [30:0]  write_back_lines[$];

  // Commands and events

  bit           command_outstanding;
  bit           command_aborted;
  bit           command_accepted;
  bit           command_done;
  logic [7:0]   command_fail;
  int           command_accept_cycle;
  int           command_done_cycle;
  logic [2:0]   command_op;
  logic [2:0]   command_range;
  bit           prodtest_active;
  int           drain_done_cycle;
  int           worst_march_cycles;
  int           march_quiet_limit;
  int           worst_range_cycles;
  int           event_count[8];

  typedef struct {
    int           cycle;
    logic [2:0]   kind;
    logic [2:0]   way;
    logic [5:0]   set;
  } event_t;

  event_t       events[$];

  // Reset tracking

  int           reset_edges;
  int           release_cycle;
  bit           req_ready_seen;
  bit           snp_ready_seen;
  bit           cmd_ready_seen;
  bit           in_reset_window;
  int           resets_applied;

  // Clock

  initial begin
    clk = 1'b0;
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drivers, on the falling edge

  function automatic int free_read_id();
    for (int step = 0; step < 64; step++) begin
      int id;
      id = (next_id + step) % 64;
      if (!read_busy[id]) begin
        next_id = (id + 1) % 64;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int free_snoop_id();
    for (int step = 0; step < 16; step++) begin
      int id;
      id = (next_snoop_id + step) % 16;
      if (!snoop_id_busy[id]) begin
        next_snoop_id = (id + 1) % 16;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void drive_requests();
    int id;
    if (request_busy) begin
      return;
    end
    cl_req_valid = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (hold_requests || request_queue.size() == 0) begin
      return;
    end
    id = 0;
    if (!request_queue[0].write) begin
      id = free_read_id();
      if (id < 0) begin
        return;
      end
      read_busy[id] = 1'b1;
    end
    request_now = request_queue.pop_front();
    request_busy = 1'b1;
    request_present_cycle = cycle;
    if (!request_now.write) begin
      read_accept_cycle[id] = -1;
    end
    cl_req_valid = 1'b1;
    cl_req_id = id[5:0];
    cl_req_write = request_now.write;
    cl_req_line = request_now.line;
    cl_req_beat = request_now.beat;
    cl_req_wdata = request_now.data;
    cl_req_wstrb = request_now.strobes;
  endfunction

  function automatic void drive_snoops();
    int id;
    if (snoop_busy) begin
      return;
    end
    cl_snp_req_valid = 1'b0;
    if (snoop_queue.size() == 0) begin
      return;
    end
    id = free_snoop_id();
    if (id < 0) begin
      return;
    end
    snoop_id_busy[id] = 1'b1;
    snoop_accept_cycle[id] = -1;
    snoop_now = snoop_queue.pop_front();
    snoop_busy = 1'b1;
    cl_snp_req_valid = 1'b1;
    cl_snp_req_id = id[3:0];
    cl_snp_req_line = snoop_now.line;
    cl_snp_req_inv = snoop_now.invalidate;
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int pick_fill();
    int eligible[$];
    foreach (fills[index]) begin
      if (fills[index].due <= cycle && fills[index].sent != 2'b11) begin
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (fill_mode == FILL_RANDOM) begin
      return eligible[random_range(0, eligible.size() - 1)];
    end
    return eligible[0];
  endfunction

  function automatic void drive_memory();
    int index;
    bit beat;
    mem_rd_credit = 1'b0;
    mem_wb_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_wb_ack = 1'b0;
    if (credits_enabled && rst_n) begin
      if (read_credits_owed > 0) begin
        mem_rd_credit = 1'b1;
        read_credits_owed--;
      end
      if (write_back_credits_owed > 0) begin
        mem_wb_credit = 1'b1;
        write_back_credits_owed--;
      end
    end

    // fill beats
    index = -1;
    if (drop_fill_request) begin
      drop_fill_request = 1'b0;
      for (int id = 0; id < 8; id++) begin
        if (!fill_waiting[id]) begin
          mem_fill_valid = 1'b1;
          mem_fill_id = id[2:0];
          mem_fill_beat = 1'b0;
          mem_fill_data = random256();
          dropped_fills_sent++;
          break;
        end
      end
    end else if (fill_mode == FILL_SCRIPT) begin
      if (fill_script.size() > 0) begin
        foreach (fills[candidate]) begin
          if (fills[candidate].line == fill_script[0].line && !fills[candidate].sent[fill_script[0].beat]) begin
            index = candidate;
          end
        end
        if (index >= 0) begin
          beat = fill_script[0].beat;
          void'(fill_script.pop_front());
          script_stall = 0;
        end else if (pick_fill() >= 0) begin
          script_stall++;
        end

        // The interface does not promise two fills outstanding at once, so a slice that
        // waits for one fill before it asks for the next gets its beats in order.
        if (script_stall > 64) begin
          index = pick_fill();
          beat = fills[index].sent[0];
          foreach (fill_script[step]) begin
            if (fill_script[step].line == fills[index].line && fill_script[step].beat == beat) begin
              fill_script.delete(step);
              break;
            end
          end
          script_bypassed++;
          script_stall = 0;
        end
      end
    end else begin
      index = pick_fill();
      if (index >= 0) begin
        if (fills[index].sent[0]) begin
          beat = 1'b1;
        end else if (fills[index].sent[1]) begin
          beat = 1'b0;
        end else if (fill_mode == FILL_RANDOM) begin
          beat = random32() % 2 == 1;
        end else begin
          beat = 1'b0;
        end
      end
    end
    fill_driven = -1;
    if (index >= 0) begin
      fill_driven = fills[index].serial;
      mem_fill_valid = 1'b1;
      mem_fill_id = fills[index].id[2:0];
      mem_fill_beat = beat;
      mem_fill_data = fills[index].data[256*beat +: 256];
    end

    // one acknowledgement a cycle
    foreach (acks[candidate]) begin
      if (acks[candidate].due <= cycle) begin
        mem_wb_ack = 1'b1;
        mem_wb_ack_id = acks[candidate].id[2:0];
        break;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (started) begin
      drive_requests();
      drive_snoops();
      drive_memory();
      cl_rsp_ready = chance(rsp_ready_percent);
      cl_snp_rsp_ready = chance(snp_rsp_ready_percent);
    end
  end

  // Monitors, on the rising edge

  function automatic void monitor_reset_rules();
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (cl_req_ready !== 1'b0 || cl_snp_req_ready !== 1'b0 || ctl_cmd_ready !== 1'b0) begin
          error($sformatf("a ready is not low in reset (request %b, snoop %b, command %b)",
                          cl_req_ready, cl_snp_req_ready, ctl_cmd_ready));
        end
        if (cl_rsp_valid !== 1'b0 || cl_snp_rsp_valid !== 1'b0 || mem_rd_valid !== 1'b0 || mem_wb_valid !== 1'b0
            || ctl_done !== 1'b0 || ctl_err_valid !== 1'b0) begin
          error("a valid output is not low in reset");
        end
      end else if (cl_req_valid && cl_req_ready === 1'b1 || cl_snp_req_valid && cl_snp_req_ready === 1'b1) begin
        $display("NOTE cycle %0d: a ready is high at the first edge of reset; the transfer is not counted", cycle);
      end
      return;
    end

    reset_edges = 0;
    if (in_reset_window) begin
      if (cl_req_ready === 1'b1 && !req_ready_seen) begin
        req_ready_seen = 1'b1;
        $display("cycle %0d: cl_req_ready rises %0d cycles after reset release", cycle, cycle - release_cycle);
      end
      if (cl_snp_req_ready === 1'b1) begin
        snp_ready_seen = 1'b1;
      end
      if (ctl_cmd_ready === 1'b1) begin
        cmd_ready_seen = 1'b1;
      end
      if (req_ready_seen && snp_ready_seen && cmd_ready_seen) begin
        in_reset_window = 1'b0;
      end else if (cycle - release_cycle > 80) begin
        error($sformatf("init walk not over 80 cycles after reset (ready: request %b, snoop %b, command %b)",
                        req_ready_seen, snp_ready_seen, cmd_ready_seen));
        in_reset_window = 1'b0;
      end
    end

    // no unknown control output once reset has acted
    if ($isunknown({cl_req_ready, cl_rsp_valid, cl_snp_req_ready, cl_snp_rsp_valid, mem_rd_valid, mem_wb_valid,
                    ctl_cmd_ready, ctl_done, ctl_err_valid})) begin
      error("unknown value on a control output");
    end
    if (cl_rsp_valid === 1'b1 && $isunknown({cl_rsp_id, cl_rsp_beat, cl_rsp_error, cl_rsp_test})) begin
      error("unknown response ID, beat or flag");
    end
    if (mem_rd_valid === 1'b1 && $isunknown({mem_rd_id, mem_rd_line})) begin
      error("unknown memory read ID or line");
    end
    if (mem_wb_valid === 1'b1 && $isunknown({mem_wb_id, mem_wb_beat, mem_wb_line, mem_wb_poison})) begin
      error("unknown write-back ID, beat, line or poison");
    end
  endfunction

  function automatic void monitor_requests();
    int id;
    if (prodtest_active && command_outstanding && ctl_done !== 1'b1 && cycle > command_accept_cycle + 1
        && cl_req_ready === 1'b1) begin
      error("cl_req_ready high during PRODTEST");
    end
    if (!(cl_req_valid && cl_req_ready === 1'b1)) begin
      return;
    end
    trace(request_now.line, $sformatf("%s accepted, ID %0d beat %0d strobes %08h", request_now.write ? "write" : "read",
                                      cl_req_id, request_now.beat, request_now.strobes));
    if (request_now.write) begin
      ref_model.request_write(full_line(request_now.line), request_now.beat, request_now.data, request_now.strobes);
      write_accept_cycle = cycle;
      if (recording_writes) begin
        write_accepts.push_back(cycle);
      end
    end else begin
      id = int'(cl_req_id);
      ref_model.request_read(full_line(request_now.line), cl_req_id);
      read_accept_cycle[id] = cycle;
      read_accept_last = cycle;
      read_expect_hit[id] = request_now.expect_hit;
      read_stream[id] = request_now.stream;
      read_ready_mark[id] = ready_low_cycles;
    end
    request_busy = 1'b0;
    gap_left = request_gap;
    requests_accepted++;
    last_progress = cycle;
  endfunction

  function automatic void monitor_responses();
    int id;
    int latency;
    if (cl_rsp_ready !== 1'b1) begin
      ready_low_cycles++;
    end

    // a beat held for ready keeps its payload
    if (rsp_waiting && cl_rsp_test !== 1'b1) begin
      if (cl_rsp_valid !== 1'b1 || cl_rsp_id !== rsp_saved_id || cl_rsp_beat !== rsp_saved_beat
          || cl_rsp_data !== rsp_saved_data || cl_rsp_error !== rsp_saved_error) begin
        error("response beat changed or dropped before it was taken");
      end
    end
    rsp_waiting = cl_rsp_valid === 1'b1 && cl_rsp_ready !== 1'b1 && cl_rsp_test !== 1'b1;
    rsp_saved_id = cl_rsp_id;
    rsp_saved_beat = cl_rsp_beat;
    rsp_saved_data = cl_rsp_data;
    rsp_saved_error = cl_rsp_error;

    if (beat_open && cycle == beat_open_cycle + 1 && ready_low_cycles == read_ready_mark[beat_open_id]
        && !(cl_rsp_valid === 1'b1 && cl_rsp_test !== 1'b1)) begin
      error($sformatf("beat 1 of ID %0d is not on the cycle after beat 0", beat_open_id));
    end

    // test beats do not wait for ready
    if (cl_rsp_valid === 1'b1 && cl_rsp_test === 1'b1) begin
      if (first_test_beat_cycle < 0) begin
        first_test_beat_cycle = cycle;
      end
      test_beats++;
      last_progress = cycle;
      if (!prodtest_active) begin
        error("cl_rsp_test beat outside production test");
      end
      if (cl_rsp_data !== {128{2'b01}} && cl_rsp_data !== {128{2'b10}}) begin
        test_beats_bad++;
      end
      return;
    end

    if (!(cl_rsp_valid === 1'b1 && cl_rsp_ready === 1'b1)) begin
      return;
    end
    last_progress = cycle;
    last_response_cycle = cycle;

    id = int'(cl_rsp_id);
    if (beat_open && (cl_rsp_id != beat_open_id || cl_rsp_beat != 1'b1)) begin
      error($sformatf("beat %0d of ID %0d interleaves the line of ID %0d", cl_rsp_beat, id, beat_open_id));
    end
    ref_model.response_beat(cl_rsp_id, cl_rsp_beat, cl_rsp_data, cl_rsp_error);
    if (tracing) begin
      $display("TRACE cycle %0d: response ID %0d beat %0d error %0b", cycle, id, cl_rsp_beat, cl_rsp_error);
    end

    if (read_stream[id] && read_busy[id]) begin
      if (stream_beats == 0) begin
        stream_first = cycle;
      end
      stream_beats++;
      stream_last = cycle;
    end

    if (cl_rsp_beat == 1'b0) begin
      beat_open = 1'b1;
      beat_open_id = cl_rsp_id;
      beat_open_cycle = cycle;
      return;
    end
    beat_open = 1'b0;
    if (!read_busy[id]) begin
      return;
    end
    latency = cycle - read_accept_cycle[id];
    if (read_expect_hit[id] && ready_low_cycles == read_ready_mark[id]) begin
      hits_measured++;
      if (latency > worst_hit_latency) begin
        worst_hit_latency = latency;
      end
      if (latency > 8) begin
        error($sformatf("hit of ID %0d took %0d edges, more than 8", id, latency));
      end
    end
    read_busy[id] = 1'b0;
    read_stream[id] = 1'b0;
    id_returned[id]++;
  endfunction

  function automatic void monitor_snoops();
    int id;
    if (cl_snp_req_valid && cl_snp_req_ready === 1'b1) begin
      trace(snoop_now.line, $sformatf("snoop accepted, ID %0d invalidate %0b", cl_snp_req_id, snoop_now.invalidate));
      ref_model.snoop_request(full_line(snoop_now.line), cl_snp_req_id, snoop_now.invalidate);
      snoop_accept_cycle[int'(cl_snp_req_id)] = cycle;
      snoop_of_id[int'(cl_snp_req_id)].line = snoop_now.line;
      snoop_of_id[int'(cl_snp_req_id)].invalidate = snoop_now.invalidate;
      snoop_of_id[int'(cl_snp_req_id)].accept_cycle = cycle;
      snoop_accept_last = cycle;
      snoop_busy = 1'b0;
      snoops_accepted++;
      last_progress = cycle;
    end

    if (snp_rsp_waiting && (cl_snp_rsp_valid !== 1'b1 || cl_snp_rsp_id !== snp_saved_id
                            || {cl_snp_rsp_hit, cl_snp_rsp_dirty} !== snp_saved_flags)) begin
      error("snoop response changed or dropped before it was taken");
    end
    snp_rsp_waiting = cl_snp_rsp_valid === 1'b1 && cl_snp_rsp_ready !== 1'b1;
    snp_saved_id = cl_snp_rsp_id;
    snp_saved_flags = {cl_snp_rsp_hit, cl_snp_rsp_dirty};

    if (cl_snp_rsp_valid === 1'b1 && cl_snp_rsp_ready === 1'b1) begin
      id = int'(cl_snp_rsp_id);
      if (!snoop_id_busy[id]) begin
        error($sformatf("snoop response with ID %0d, which is not outstanding", id));
      end
      if (tracing) begin
        $display("TRACE cycle %0d: snoop response ID %0d hit %0b dirty %0b", cycle, id, cl_snp_rsp_hit, cl_snp_rsp_dirty);
      end
      ref_model.snoop_response(cl_snp_rsp_id, cl_snp_rsp_hit, cl_snp_rsp_dirty);
      snoop_of_id[id].response_cycle = cycle;
      snoop_of_id[id].hit = cl_snp_rsp_hit;
      snoop_of_id[id].dirty = cl_snp_rsp_dirty;
      if (recording_snoops) begin
        snoop_log.push_back(snoop_of_id[id]);
      end
      snoop_id_busy[id] = 1'b0;
      snoop_hits += int'(cl_snp_rsp_hit);
      snoop_dirty += int'(cl_snp_rsp_dirty);
      last_progress = cycle;
    end
  endfunction

  // the controller's own side, whatever the slice's reset
  function automatic void monitor_controller();
    int index;
    if (mem_fill_valid) begin
      index = -1;
      foreach (fills[candidate]) begin
        if (fills[candidate].serial == fill_driven) begin
          index = candidate;
          break;
        end
      end
      if (index >= 0) begin
        if (fills[index].sent == 2'b00) begin
          fill_start_cycle[fills[index].line] = cycle;
        end
        fills[index].sent[mem_fill_beat] = 1'b1;
        if (fills[index].stale && rst_n) begin
          stale_fill_beats_after_reset++;
        end
        if (fills[index].sent == 2'b11) begin
          if (!fills[index].stale) begin
            fill_waiting[fills[index].id] = 1'b0;
            read_credits_owed++;
          end
          fills.delete(index);
        end
        last_progress = cycle;
      end
    end
    if (mem_wb_ack) begin
      foreach (acks[candidate]) begin
        if (acks[candidate].id == int'(mem_wb_ack_id) && acks[candidate].due <= cycle) begin
          trace(acks[candidate].line, $sformatf("write-back acknowledged, buffer %0d", acks[candidate].id));
          if (!acks[candidate].stale) begin
            ref_model.write_back_ack(full_line(acks[candidate].line));
            write_back_waiting[acks[candidate].id] = 1'b0;
            write_back_credits_owed++;
          end
          acks.delete(candidate);
          break;
        end
      end
      last_progress = cycle;
    end
    if (!credits_enabled && rst_n && fills.size() == 0 && acks.size() == 0) begin
      credits_enabled = 1'b1;
      read_credits_owed = read_slots;
      write_back_credits_owed = write_back_slots;
    end
  endfunction

  function automatic void monitor_memory();
    int id;
    logic [511:0] data;
    fill_t fill;
    ack_t ack;
    if (mem_rd_credit) begin
      read_credits_held++;
    end
    if (mem_wb_credit) begin
      write_back_credits_held++;
    end

    if (mem_rd_valid === 1'b1) begin
      id = int'(mem_rd_id);
      memory_reads++;
      last_progress = cycle;
      if (read_credits_held == 0) begin
        error($sformatf("memory read of %s with no read credit", ref_model.line_text(full_line(mem_rd_line))));
      end else begin
        read_credits_held--;
      end
      if (fill_waiting[id]) begin
        error($sformatf("memory read with ID %0d, which already waits for a fill", id));
      end
      // memory holds a written-back line only from its acknowledgement on
      if (ref_model.write_back_outstanding(full_line(mem_rd_line))) begin
        error($sformatf("memory read of %s before its write-back is acknowledged",
                        ref_model.line_text(full_line(mem_rd_line))));
      end
      if (reads_of_line.exists(mem_rd_line)) begin
        reads_of_line[mem_rd_line]++;
      end else begin
        reads_of_line[mem_rd_line] = 1;
      end
      trace(mem_rd_line, $sformatf("memory read, buffer %0d", id));
      fill_waiting[id] = 1'b1;
      fill.id = id;
      fill.line = mem_rd_line;
      fill.data = ref_model.memory_line(full_line(mem_rd_line));
      fill.due = cycle + random_range(fill_latency_low, fill_latency_high);
      if (fill_latency_of_line.exists(mem_rd_line)) begin
        fill.due = cycle + fill_latency_of_line[mem_rd_line];
      end
      fill.sent = 2'b00;
      fill.stale = 1'b0;
      fill.serial = fill_serial;
      fill_serial++;
      fills.push_back(fill);
    end

    if (write_back_open && cycle == write_back_open_cycle + 1 && mem_wb_valid !== 1'b1) begin
      error("write-back beat 1 does not follow beat 0");
      write_back_open = 1'b0;
    end
    if (mem_wb_valid === 1'b1) begin
      id = int'(mem_wb_id);
      last_progress = cycle;
      if (mem_wb_beat == 1'b0) begin
        if (write_back_open) begin
          error("write-back beat 0 before the previous line's beat 1");
        end
        if (write_back_credits_held == 0) begin
          error($sformatf("write-back of %s with no write-back credit", ref_model.line_text(full_line(mem_wb_line))));
        end else begin
          write_back_credits_held--;
        end
        if (write_back_waiting[id]) begin
          error($sformatf("write-back from buffer %0d, whose previous write-back is not acknowledged", id));
        end
        write_back_open = 1'b1;
        write_back_open_id = id;
        write_back_open_line = mem_wb_line;
        write_back_beat0 = mem_wb_data;
        write_back_poison0 = mem_wb_poison;
        write_back_open_cycle = cycle;
      end else begin
        if (!write_back_open || id != write_back_open_id || mem_wb_line != write_back_open_line
            || cycle != write_back_open_cycle + 1) begin
          error("write-back beat 1 without its beat 0 on the cycle before");
        end else begin
          trace(mem_wb_line, $sformatf("write-back, buffer %0d, poison %02h", id, {mem_wb_poison, write_back_poison0}));
          data = {mem_wb_data, write_back_beat0};
          ref_model.write_back(full_line(mem_wb_line), data, {mem_wb_poison, write_back_poison0});
          write_back_poison_words += $countones({mem_wb_poison, write_back_poison0});
          write_back_lines.push_back(mem_wb_line);
          memory_write_backs++;
          write_back_waiting[id] = 1'b1;
          ack.id = id;
          ack.line = mem_wb_line;
          ack.due = cycle + random_range(ack_latency_low, ack_latency_high);
          ack.stale = 1'b0;
          acks.push_back(ack);
        end
        write_back_open = 1'b0;
      end
    end
  endfunction

  function automatic void monitor_control();
    if (ctl_cmd_valid && ctl_cmd_ready === 1'b1) begin
      command_accepted = 1'b1;
      command_outstanding = 1'b1;
      command_accept_cycle = cycle;
      last_progress = cycle;
      if (command_op == CMD_LOCK || command_op == CMD_DRAIN || command_op == CMD_RELEASE) begin
        ref_model.range_state(3'd0, command_range, RANGE_DRAINING);
      end
    end
    if (ctl_done === 1'b1) begin
      if (!command_outstanding) begin
        error("ctl_done with no command outstanding");
      end
      command_outstanding = 1'b0;
      command_done = 1'b1;
      command_fail = ctl_march_fail;
      command_done_cycle = cycle;
      last_progress = cycle;
      case (command_op)
        CMD_DRAIN: begin
          ref_model.range_state(3'd0, command_range, RANGE_TESTED);
          drain_done_cycle = cycle;
        end
        CMD_RELEASE: begin
          ref_model.range_state(3'd0, command_range, RANGE_FREE);
          if (drain_done_cycle >= 0 && cycle - drain_done_cycle > worst_range_cycles) begin
            worst_range_cycles = cycle - drain_done_cycle;
          end
          drain_done_cycle = -1;
        end
        CMD_EVACUATE: begin
          ref_model.evacuate(3'd0);
        end
        CMD_PRODTEST: begin
          ref_model.lose_slice(3'd0);
        end
        default: begin
        end
      endcase
    end
    if (ctl_err_valid === 1'b1) begin
      event_t entry;
      entry.cycle = cycle;
      entry.kind = ctl_err_kind;
      entry.way = ctl_err_way;
      entry.set = ctl_err_set;
      events.push_back(entry);
      event_count[ctl_err_kind]++;
    end
  endfunction

  always @(posedge clk) begin
    if (started) begin
      monitor_reset_rules();
      monitor_controller();
      if (rst_n) begin
        monitor_requests();
        monitor_responses();
        monitor_snoops();
        monitor_memory();
        monitor_control();
      end
      if (cycle % 1024 == 0 && hang_check()) begin
        print_state();
        finish_run();
      end
      if (cycle - last_progress > 5000 && (request_busy || snoop_busy || ref_model.reads_outstanding() > 0
          || ref_model.snoops_outstanding() > 0 || command_outstanding || fills.size() > 0)) begin
        error("no progress for 5,000 cycles");
        print_state();
        finish_run();
      end
      if (cycle >= max_cycles) begin
        error($sformatf("watchdog: %0d cycles", max_cycles));
        print_state();
        finish_run();
      end
      cycle++;
    end
  end

  // Every operation must finish within a bound, whatever else makes progress.
  function automatic bit hang_check();
    int limit;
    limit = 20000;
    for (int id = 0; id < 64; id++) begin
      if (read_busy[id] && read_accept_cycle[id] >= 0 && cycle - read_accept_cycle[id] > limit) begin
        error($sformatf("read ID %0d accepted at cycle %0d has no response", id, read_accept_cycle[id]));
        return 1'b1;
      end
    end
    for (int id = 0; id < 16; id++) begin
      if (snoop_id_busy[id] && snoop_accept_cycle[id] >= 0 && cycle - snoop_accept_cycle[id] > limit) begin
        error($sformatf("snoop ID %0d accepted at cycle %0d has no response", id, snoop_accept_cycle[id]));
        return 1'b1;
      end
    end
    if (request_busy && cycle - request_present_cycle > limit) begin
      error($sformatf("request presented at cycle %0d is not accepted", request_present_cycle));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sequencing tasks

  task automatic read(logic [30:0] line, bit expect_hit = 1'b0, bit stream = 1'b0);
    request_t request;
    request.write = 1'b0;
    request.line = line;
    request.beat = 1'b0;
    request.data = random256();
    request.strobes = '0;
    request.expect_hit = expect_hit;
    request.stream = stream;
    request_queue.push_back(request);
  endtask

  task automatic write(logic [30:0] line, bit beat, logic [255:0] data, logic [31:0] strobes);
    request_t request;
    request.write = 1'b1;
    request.line = line;
    request.beat = beat;
    request.data = data;
    request.strobes = strobes;
    request.expect_hit = 1'b0;
    request.stream = 1'b0;
    request_queue.push_back(request);
  endtask

  task automatic write_line(logic [30:0] line);
    write(line, 1'b0, random256(), '1);
    write(line, 1'b1, random256(), '1);
  endtask

  task automatic snoop(logic [30:0] line, bit invalidate);
    snoop_request_t request;
    request.line = line;
    request.invalidate = invalidate;
    snoop_queue.push_back(request);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit busy();
    return request_queue.size() > 0 || request_busy || snoop_queue.size() > 0 || snoop_busy
           || ref_model.reads_outstanding() > 0 || ref_model.snoops_outstanding() > 0
           || fills.size() > 0 || acks.size() > 0 || write_back_open;
  endfunction

  // Quiet means no traffic for a while, so that posted writes have committed.
  task automatic wait_quiet(int settle = 24);
    int quiet;
    quiet = 0;
    while (quiet < settle) begin
      @(negedge clk);
      if (busy() || mem_rd_valid === 1'b1 || mem_wb_valid === 1'b1) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic command(logic [2:0] op, logic [2:0] range, logic [2:0] way, output logic [7:0] fail);
    int start;
    @(negedge clk);
    command_op = op;
    command_range = range;
    command_accepted = 1'b0;
    command_done = 1'b0;
    ctl_cmd_valid = 1'b1;
    ctl_cmd_op = op;
    ctl_cmd_range = range;
    ctl_cmd_way = way;
    command_aborted = 1'b0;
    while (!command_accepted && !command_aborted) begin
      @(negedge clk);
    end
    ctl_cmd_valid = 1'b0;
    start = cycle;
    while (!command_done && !command_aborted) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        error($sformatf("command %0d on range %0d not done after 20,000 cycles", op, range));
        fail = '1;
        return;
      end
    end
    if (command_aborted) begin
      fail = '0;
      return;
    end
    fail = command_fail;
    if (op == CMD_MARCH) begin
      if (command_done_cycle - command_accept_cycle > worst_march_cycles) begin
        worst_march_cycles = command_done_cycle - command_accept_cycle;
      end
      if (command_done_cycle - command_accept_cycle > 1000) begin
        error($sformatf("MARCH on range %0d took %0d cycles", range, command_done_cycle - command_accept_cycle));
      end
      if (march_quiet_limit > 0 && command_done_cycle - command_accept_cycle > march_quiet_limit) begin
        error($sformatf("MARCH on range %0d with no traffic took %0d cycles, more than %0d", range,
                        command_done_cycle - command_accept_cycle, march_quiet_limit));
      end
    end
  endtask

  task automatic test_range(logic [2:0] range, logic [7:0] expect_fail, string label);
    logic [7:0] fail;
    command(CMD_LOCK, range, 3'd0, fail);
    if (!command_aborted) begin
      command(CMD_DRAIN, range, 3'd0, fail);
    end
    if (!command_aborted) begin
      command(CMD_MARCH, range, 3'd0, fail);
    end
    if (command_aborted) begin
      $display("cycle %0d: %s: range %0d stopped by a reset", cycle, label, range);
      return;
    end
    if (fail !== expect_fail) begin
      error($sformatf("%s: March on range %0d reports ways %08b, expected %08b", label, range, fail, expect_fail));
    end else begin
      $display("cycle %0d: %s: March on range %0d reports ways %08b", cycle, label, range, fail);
    end
    command(CMD_RELEASE, range, 3'd0, fail);
  endtask

  function automatic int ecc_events();
    return event_count[0] + event_count[1] + event_count[2] + event_count[3] + event_count[4];
  endfunction

  function automatic int event_total(int from_cycle, int kind, int set);
    int total;
    total = 0;
    foreach (events[index]) begin
      total += int'(events[index].cycle >= from_cycle && events[index].kind == kind[2:0] && events[index].set == set[5:0]);
    end
    return total;
  endfunction

  function automatic bit event_seen(int from_cycle, int kind, int way, int set);
    foreach (events[index]) begin
      if (events[index].cycle >= from_cycle && events[index].kind == kind[2:0]
          && (way < 0 || events[index].way == way[2:0]) && events[index].set == set[5:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reset: the controller keeps its traffic from before the reset and grants credits again after it.
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    resets_applied++;
    ref_model.core_reset();
    for (int id = 0; id < 64; id++) begin
      read_busy[id] = 1'b0;
      read_stream[id] = 1'b0;
    end
    if (request_busy && !request_now.write) begin
      read_busy[int'(cl_req_id)] = 1'b1;
    end
    for (int id = 0; id < 16; id++) begin
      snoop_id_busy[id] = 1'b0;
    end
    if (snoop_busy) begin
      snoop_id_busy[int'(cl_snp_req_id)] = 1'b1;
    end
    foreach (fills[index]) begin
      fills[index].stale = 1'b1;
    end
    foreach (acks[index]) begin
      acks[index].stale = 1'b1;
    end
    for (int id = 0; id < 8; id++) begin
      fill_waiting[id] = 1'b0;
      write_back_waiting[id] = 1'b0;
    end
    write_back_open = 1'b0;
    credits_enabled = 1'b0;
    read_credits_held = 0;
    write_back_credits_held = 0;
    read_credits_owed = 0;
    write_back_credits_owed = 0;
    beat_open = 1'b0;
    rsp_waiting = 1'b0;
    snp_rsp_waiting = 1'b0;
    command_outstanding = 1'b0;
    command_aborted = 1'b1;
    ctl_cmd_valid = 1'b0;
    prodtest_active = 1'b0;
    drain_done_cycle = -1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    req_ready_seen = 1'b0;
    snp_ready_seen = 1'b0;
    cmd_ready_seen = 1'b0;
    in_reset_window = 1'b1;
  endtask

  // A read and a snoop wait at the ports before ready rises, and must be taken on its first edge.
  task automatic first_access(logic [30:0] line);
    int accepted_before;
    int snoops_before;
    accepted_before = requests_accepted;
    snoops_before = snoops_accepted;
    read(line);
    snoop(make_line(25'h1F0_0000, 63), 1'b0);
    while (cl_req_ready !== 1'b1) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    if (requests_accepted != accepted_before + 1) begin
      error("the request waiting at the port is not taken on the first edge with ready high");
    end
    while (cl_snp_req_ready !== 1'b1) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    if (snoops_accepted != snoops_before + 1) begin
      error("the snoop waiting at the port is not taken on the first edge with ready high");
    end
  endtask

  // streaming read hits, one beat a cycle
  task automatic stream_reads(logic [30:0] lines[$], int count);
    real rate;
    int start;
    stream_beats = 0;
    for (int index = 0; index < count; index++) begin
      read(lines[index % lines.size()], 1'b1, 1'b1);
    end
    start = cycle;
    while (stream_beats < 2 * count && cycle - start < 40 * count + 1000) begin
      @(negedge clk);
    end
    if (stream_beats != 2 * count) begin
      error($sformatf("stream of %0d reads returned %0d beats", count, stream_beats));
      return;
    end
    rate = real'(stream_beats) * 1000.0 / real'(stream_last - stream_first + 1);
    $display("cycle %0d: %0d streamed beats over %0d cycles", cycle, stream_beats, stream_last - stream_first + 1);
    if (stream_last - stream_first + 1 > stream_beats) begin
      error($sformatf("stream of %0d read hits: %0.1f beats per 1,000 cycles, not one beat a cycle", count, rate));
    end
    if (streams_measured == 0 || rate < worst_stream_rate) begin
      worst_stream_rate = rate;
    end
    streams_measured++;
  endtask

  // Fill one set with lines, optionally dirty.
  task automatic fill_set(int set, int first_tag, int count, bit dirty);
    for (int index = 0; index < count; index++) begin
      if (dirty) begin
        write_line(make_line(first_tag + index, set));
      end else begin
        read(make_line(first_tag + index, set));
      end
    end
    wait_quiet();
  endtask

  task automatic read_back_set(int set, int first_tag, int count);
    for (int index = 0; index < count; index++) begin
      read(make_line(first_tag + index, set));
    end
    wait_quiet();
  endtask

  // Directed runs

  // Background traffic over a pool of lines

  logic [30:0]  pool[$];
  bit           traffic_stop;
  bit           commands_running;

  task automatic make_pool(int sets, int tags, int tag_base);
    int set;
    pool.delete();
    for (int index = 0; index < sets; index++) begin
      set = random_range(0, 63);
      for (int tag = 0; tag < tags; tag++) begin
        pool.push_back(make_line(tag_base + tag, set));
      end
    end
  endtask

  task automatic random_write(logic [30:0] line);
    logic [31:0] strobes;
    int word;
    bit beat;
    case (random_range(0, 9))
      0, 1: strobes = '1;
      2, 3: begin
        word = random_range(0, 3);
        strobes = 32'hFF << (8 * word);
      end
      4: strobes = 32'h0;
      5: strobes = random32() & random32();
      6: strobes = 32'h0000_FFFF;
      default: strobes = random32();
    endcase
    // Simulators may evaluate arguments in any order, so each draw has a statement of its own.
    beat = random32() % 2 == 1;
    write(line, beat, random256(), strobes);
  endtask

  task automatic traffic(int operations, int write_percent, int snoop_percent);
    logic [30:0] line;
    for (int step = 0; step < operations && !traffic_stop; step++) begin
      while (request_queue.size() > 3) begin
        @(negedge clk);
      end
      line = pool[random_range(0, pool.size() - 1)];
      if (chance(write_percent)) begin
        random_write(line);
      end else begin
        read(line);
      end
      if (chance(snoop_percent) && snoop_queue.size() < 3) begin
        line = pool[random_range(0, pool.size() - 1)];
        snoop(line, random32() % 2 == 1);
      end
      if (chance(10)) begin
        cycles(random_range(1, 6));
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // the scheduler's work, beside the traffic
  task automatic scheduler_traffic();
    logic [7:0] fail;
    int way;
    commands_running = 1'b1;
    while (!traffic_stop) begin
      cycles(random_range(100, 600));
      if (traffic_stop) begin
        break;
      end
      if (chance(20) && $countones(ctl_qmask) < 2) begin
        way = random_range(0, 7);
        ctl_qmask[way] = 1'b1;
        command(CMD_EVACUATE, 3'd0, way[2:0], fail);
      end else begin
        test_range(random_range(0, 7), 8'h00, "scheduler");
      end
    end
    commands_running = 1'b0;
  endtask

  // Every line is cleaned by a snoop, which shows that memory holds all written data.
  task automatic flush_and_read_back();
    line_t touched[$];
    ref_model.touched_lines(touched);
    foreach (touched[index]) begin
      while (snoop_queue.size() > 8) begin
        @(negedge clk);
      end
      snoop(touched[index][33:3], random32() % 4 == 0);
    end
    wait_quiet();
    foreach (touched[index]) begin
      while (request_queue.size() > 8) begin
        @(negedge clk);
      end
      read(touched[index][33:3]);
    end
    wait_quiet();
  endtask

  // Install two lines in every set, for streaming hits.
  task automatic install_lines(ref logic [30:0] lines[$], input int skip_first, input int skip_last);
    lines.delete();
    for (int set = 0; set < 64; set++) begin
      if (set >= skip_first && set <= skip_last) begin
        continue;
      end
      lines.push_back(make_line(25'h0100 + set, set));
      lines.push_back(make_line(25'h1200 + set, set));
    end
    foreach (lines[index]) begin
      read(lines[index]);
    end
    wait_quiet();
  endtask

  // Production test over the whole arrays: one test beat for each March read (five a row)
  task automatic production_test(int ready_percent, logic [30:0] reads_ahead[$]);
    logic [7:0] fail;
    int beats_before;
    int bad_before;
    wait_quiet();
    beats_before = test_beats;
    bad_before = test_beats_bad;
    prodtest_active = 1'b1;
    rsp_ready_percent = ready_percent;

    // Reads still in the pipeline when PRODTEST is taken are answered before March starts.
    foreach (reads_ahead[index]) begin
      read(reads_ahead[index], 1'b1);
    end
    while (request_queue.size() > 0 || request_busy) begin
      @(negedge clk);
    end
    hold_requests = 1'b1;
    first_test_beat_cycle = -1;
    $display("FIGURE prodtest_start_ns %0d", int'($realtime));
    command(CMD_PRODTEST, 3'd0, 3'd0, fail);
    if (reads_ahead.size() > 0) begin
      if (last_response_cycle <= command_accept_cycle) begin
        error("the reads ahead of PRODTEST were all answered before it was taken");
      end
      if (first_test_beat_cycle >= 0 && first_test_beat_cycle <= last_response_cycle) begin
        error($sformatf("a test beat at cycle %0d came before the last response at cycle %0d", first_test_beat_cycle,
                        last_response_cycle));
      end
    end
    $display("FIGURE prodtest_end_ns %0d", int'($realtime));
    cycles(2);
    prodtest_active = 1'b0;
    hold_requests = 1'b0;
    rsp_ready_percent = 100;
    $display("cycle %0d: PRODTEST took %0d cycles, %0d test beats, failing ways %08b", cycle,
             command_done_cycle - command_accept_cycle, test_beats - beats_before, fail);
    if (fail !== 8'h00) begin
      error($sformatf("fault-free PRODTEST reports ways %08b", fail));
    end
    if (test_beats - beats_before != 5 * 256) begin
      error($sformatf("PRODTEST presented %0d test beats, not one for each of the %0d March reads",
                      test_beats - beats_before, 5 * 256));
    end
    if (test_beats_bad != bad_before) begin
      error($sformatf("%0d test beats are no checkerboard", test_beats_bad - bad_before));
    end
  endtask

  // Power virus: PRODTEST between two spells of traffic

  task automatic run_workload();
    logic [30:0] lines[$];
    logic [30:0] none[$];
    install_lines(lines, -1, -1);
    stream_reads(lines, 1000);
    make_pool(8, 12, 25'h2000);
    traffic(1000, 40, 20);
    wait_quiet();

    production_test(100, none);

    install_lines(lines, -1, -1);
    stream_reads(lines, 1000);
    traffic(1000, 40, 20);
  endtask

  // Back-to-back hits

  task automatic run_hits();
    logic [30:0] lines[$];
    logic [30:0] three[$];
    install_lines(lines, -1, -1);

    for (int index = 0; index < 3; index++) begin
      three.push_back(lines[5 * index]);
    end
    stream_reads(three, 3);

    // an idle cycle after each read: macro outputs must hold
    request_gap = 1;
    for (int index = 0; index < 64; index++) begin
      read(lines[index], 1'b1);
    end
    wait_quiet();
    request_gap = 3;
    for (int index = 64; index < 96; index++) begin
      read(lines[index], 1'b1);
    end
    wait_quiet();
    request_gap = 0;

    stream_reads(lines, 1000);

    // hits beside writes to other lines
    for (int index = 0; index < 64; index++) begin
      write(lines[2 * index + 1], 1'b0, random256(), 32'h00FF_00FF);
      read(lines[2 * index], 1'b1);
    end
    wait_quiet();
    stream_reads(lines, 1000);
  endtask

  // Fills to two ways of one set, and partial writes beside reads

  task automatic fill_pair(int set, bit a_first);
    logic [30:0] line_a;
    logic [30:0] line_b;
    int events_before;
    int bypassed_before;
    line_a = make_line(25'h0400, set);
    line_b = make_line(25'h0401, set);
    events_before = ecc_events();
    fill_set(set, 25'h0300, 8, 1'b1);
    bypassed_before = script_bypassed;

    // both fills complete on consecutive cycles
    fill_mode = FILL_SCRIPT;
    if (a_first) begin
      fill_script.push_back('{line_a, 1'b0});
      fill_script.push_back('{line_b, 1'b0});
      fill_script.push_back('{line_a, 1'b1});
      fill_script.push_back('{line_b, 1'b1});
    end else begin
      fill_script.push_back('{line_b, 1'b0});
      fill_script.push_back('{line_a, 1'b0});
      fill_script.push_back('{line_b, 1'b1});
      fill_script.push_back('{line_a, 1'b1});
    end
    read(line_a);
    read(line_b);
    wait_quiet();
    fill_mode = FILL_ORDERED;
    fill_script.delete();
    $display("cycle %0d: fills to set %0d %s", cycle, set, script_bypassed == bypassed_before
             ? "completed on consecutive cycles" : "came one after the other, as the slice asked for them");

    read(line_a);
    read(line_b);
    read_back_set(set, 25'h0300, 8);
    read(line_a);
    read(line_b);
    wait_quiet();
    if (ecc_events() != events_before) begin
      error($sformatf("fills to two ways of set %0d raised %0d ECC events", set, ecc_events() - events_before));
    end
  endtask

  // Placement. Requests go one at a time, so that the model can follow the pseudo-LRU
  // tree, and every miss must write back exactly the Dirty line that the model's victim
  // way holds.

  task automatic set_quarantine(logic [7:0] mask);
    @(negedge clk);
    ctl_qmask = mask;
    cycles(3);
  endtask

  task automatic placed_request(l2_ref_set set_model, logic [30:0] line, bit is_write, bit lru_lost = 1'b0);
    int    way;
    bit    expect_write_back;
    line_t expected;
    int    backs_before;
    bit    beat;
    logic [255:0] data;
    backs_before = write_back_lines.size();
    way = set_model.access(full_line(line), is_write, ~ctl_qmask, lru_lost, expect_write_back, expected);
    if (is_write) begin
      beat = random32() % 2 == 1;
      data = random256();
      write(line, beat, data, random32() | 32'h0000_0100);
    end else begin
      read(line);
    end
    wait_quiet();
    if (write_back_lines.size() != backs_before + int'(expect_write_back)
        || (expect_write_back && write_back_lines[backs_before] != expected[33:3])) begin
      error($sformatf("%s of %s (model way %0d, quarantine %08b): %0d write-backs, first %s, expected %s",
                      is_write ? "write" : "read", ref_model.line_text(full_line(line)), way, ctl_qmask,
                      write_back_lines.size() - backs_before,
                      write_back_lines.size() > backs_before ? ref_model.line_text(full_line(write_back_lines[backs_before])) : "none",
                      expect_write_back ? ref_model.line_text(expected) : "none"));
    end
  endtask

  // Eight writes fill the empty ways, then random reads and writes hit the lines present
  // or miss with new ones, under changing quarantine masks.
  task automatic placement_walk(l2_ref_set set_model, int set, int tag_base, int steps, bit quarantine);
    logic [30:0] line;
    logic [7:0]  mask;
    int          next_tag;
    int          way;
    next_tag = tag_base;
    for (int index = 0; index < 8; index++) begin
      placed_request(set_model, make_line(next_tag, set), 1'b1);
      next_tag++;
    end
    for (int step = 0; step < steps; step++) begin
      if (quarantine && step % 12 == 6) begin
        mask = random32();
        // every mask leaves one way or more, except one that leaves none
        if (step == 66) begin
          mask = 8'hFF;
        end else if (mask == 8'hFF) begin
          mask = 8'h7F;
        end
        set_quarantine(mask);
      end
      way = random_range(0, 7);
      if (chance(55) && set_model.valid[way]) begin
        line = set_model.line[way][33:3];
      end else begin
        line = make_line(next_tag, set);
        next_tag++;
      end
      placed_request(set_model, line, chance(50));
    end
    set_quarantine(8'h00);
  endtask

  task automatic run_placement();
    l2_ref_set set_model;
    fill_latency_low = 4;
    fill_latency_high = 8;
    ack_latency_low = 4;
    ack_latency_high = 8;
    set_model = new();
    placement_walk(set_model, 14, 25'h3000, 60, 1'b0);
    set_model = new();
    placement_walk(set_model, 15, 25'h3100, 96, 1'b1);
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  // Ways 0 to 7 of a set hold Dirty lines and a miss evicts the victim way, which is
  // quarantined while that write-back waits 60 cycles for its acknowledgement. Late
  // fills hold every other buffer, so the install waits for the acknowledgement
  // whatever the number of buffers. It must look at the mask again and evict the next
  // way of the tree instead (design review, finding 25). A line left in the quarantined
  // way would hit there until an EVACUATE of the way, so a read after one shows where
  // the line went.
  task automatic quarantine_during_write_back(int set, int tag_base, bit is_write);
    l2_ref_set   set_model;
    logic [30:0] line;
    line_t       first_victim;
    line_t       second_victim;
    int          way;
    int          backs;
    int          reads_before;
    logic [7:0]  fail;
    fill_latency_low = 4;
    fill_latency_high = 8;
    ack_latency_low = 4;
    ack_latency_high = 8;
    set_model = new();
    for (int index = 0; index < 8; index++) begin
      placed_request(set_model, make_line(tag_base + index, set), 1'b1);
    end
    way = set_model.victim(8'hFF);
    first_victim = set_model.line[way];
    second_victim = set_model.line[set_model.victim(~(8'h01 << way))];

    ack_latency_low = 60;
    ack_latency_high = 60;
    line = make_line(tag_base + 8, set);
    backs = write_back_lines.size();
    reads_before = memory_reads;
    if (is_write) begin
      write(line, 1'b1, random256(), 32'h0F0F_0000);
    end else begin
      read(line);
    end
    while (memory_reads == reads_before) begin
      @(negedge clk);
    end
    occupy_fill_buffers(tag_base + 16);
    while (write_back_lines.size() == backs) begin
      @(negedge clk);
    end
    ctl_qmask = 8'h01 << way;
    wait_quiet();
    if (write_back_lines.size() != backs + 2 || write_back_lines[backs] != first_victim[33:3]
        || write_back_lines[backs + 1] != second_victim[33:3]) begin
      error($sformatf("%s miss in set %0d with way %0d quarantined during its victim's write-back: %0d write-backs, expected %s and then %s",
                      is_write ? "write" : "read", set, way, write_back_lines.size() - backs,
                      ref_model.line_text(first_victim), ref_model.line_text(second_victim)));
    end

    reads_before = memory_reads;
    read(line);
    wait_quiet();
    if (memory_reads != reads_before) begin
      error($sformatf("the line installed after the quarantine of way %0d misses in set %0d", way, set));
    end
    command(CMD_EVACUATE, 3'd0, way[2:0], fail);
    reads_before = memory_reads;
    read(line);
    wait_quiet();
    if (memory_reads != reads_before) begin
      error($sformatf("the line was installed in way %0d of set %0d, which was quarantined before its install", way, set));
    end
    ctl_qmask = 8'h00;
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  task automatic run_ways();
    logic [30:0] line;
    logic [255:0] data;
    int events_before;
    fill_pair(9, 1'b1);
    fill_pair(10, 1'b0);
    fill_pair(12, 1'b0);
    fill_pair(13, 1'b1);

    // a beat written and the other read
    events_before = ecc_events();
    line = make_line(25'h0500, 11);
    read(line);
    wait_quiet();
    write(line, 1'b0, random256(), '1);
    read(line);
    wait_quiet();
    write(line, 1'b1, random256(), '1);
    read(line);
    read(line);
    wait_quiet();

    // a word written and its neighbour read
    line = make_line(25'h0501, 11);
    read(line);
    wait_quiet();
    for (int word = 0; word < 8; word++) begin
      write(line, word >= 4, random256(), 32'hFF << (8 * (word % 4)));
      read(line);
      wait_quiet();
    end

    // single bytes, and both beats of a word pair in back-to-back writes
    line = make_line(25'h0502, 11);
    read(line);
    wait_quiet();
    write(line, 1'b0, random256(), 32'h0000_0001);
    write(line, 1'b1, random256(), 32'h8000_0000);
    read(line);
    wait_quiet();

    // write misses: partial merges over the fill, full lines need none
    line = make_line(25'h0503, 11);
    write(line, 1'b0, random256(), 32'h0000_000F);
    read(line);
    line = make_line(25'h0504, 11);
    write(line, 1'b1, random256(), '1);
    read(line);
    line = make_line(25'h0505, 11);
    data = random256();
    write(line, 1'b0, data, '1);
    write(line, 1'b1, ~data, '1);
    read(line);
    wait_quiet();
    if (ecc_events() != events_before) begin
      error($sformatf("partial writes beside reads raised %0d ECC events", ecc_events() - events_before));
    end

    run_placement();
    quarantine_during_write_back(6, 25'h3200, 1'b0);
    quarantine_during_write_back(7, 25'h3280, 1'b1);
  endtask

  // March over ranges, with traffic

  task automatic range_traffic(int range, int tags);
    logic [30:0] line;
    int set;
    int step;
    step = 0;
    while (!traffic_stop) begin
      set = 8 * range + step % 8;
      line = make_line(25'h0700 + (step / 8) % tags, set);
      while (request_queue.size() > 2) begin
        @(negedge clk);
      end
      case (step % 3)
        0: read(line);
        1: random_write(line);
        default: begin
          if (snoop_queue.size() < 2) begin
            snoop(line, (step / 3) % 2 == 1);
          end
        end
      endcase
      step++;
      @(negedge clk);
    end
  endtask

  task automatic snoop_every_slot(logic [30:0] lines[$]);
    int index;
    index = 0;
    while (!traffic_stop) begin
      if (snoop_queue.size() < 2) begin
        snoop(lines[index % lines.size()], 1'b0);
        index += 7;
      end
      @(negedge clk);
    end
  endtask

  task automatic march_with_stream(logic [2:0] range, logic [30:0] lines[$], bit with_snoops);
    logic [7:0] fail;
    bit march_finished;
    command(CMD_LOCK, range, 3'd0, fail);
    command(CMD_DRAIN, range, 3'd0, fail);
    traffic_stop = 1'b0;
    march_finished = 1'b0;
    if (with_snoops) begin
      fork
        snoop_every_slot(lines);
      join_none
    end
    fork
      begin
        command(CMD_MARCH, range, 3'd0, fail);
        if (fail !== 8'h00) begin
          error($sformatf("March on range %0d under hits reports ways %08b", range, fail));
        end
        command(CMD_RELEASE, range, 3'd0, fail);
        march_finished = 1'b1;
      end
    join_none
    stream_reads(lines, 1000);
    wait (march_finished);
    traffic_stop = 1'b1;
    wait_quiet();
  endtask

  // A range takes 2 x (320 + 8) slots of its own. With no traffic nothing delays them, and
  // the command's registers and the last read's result add up to 8 cycles.
  localparam int QUIET_MARCH_CYCLES = 2 * (320 + 8) + 8;

  logic [7:0] beside_fail;

  // Every range under test while a read and a partial write go to a line of every set.
  // Sets outside the range hold Dirty lines that must hit, and sets in it must be forced
  // misses that see no March pattern.
  task automatic march_beside_every_set();
    logic [7:0] fail;
    bit         march_finished;
    fill_latency_low = 4;
    fill_latency_high = 8;
    ack_latency_low = 4;
    ack_latency_high = 8;
    for (int set = 0; set < 64; set++) begin
      write_line(make_line(25'h0640, set));
    end
    wait_quiet();
    for (int range = 0; range < 8; range++) begin
      command(CMD_LOCK, range[2:0], 3'd0, fail);
      command(CMD_DRAIN, range[2:0], 3'd0, fail);
      // RELEASE follows MARCH at once, so that the range's figure does not wait for the traffic
      march_finished = 1'b0;
      fork
        begin
          command(CMD_MARCH, range[2:0], 3'd0, beside_fail);
          if (beside_fail !== 8'h00) begin
            error($sformatf("March on range %0d beside every set reports ways %08b", range, beside_fail));
          end
          command(CMD_RELEASE, range[2:0], 3'd0, beside_fail);
          march_finished = 1'b1;
        end
      join_none
      for (int set = 0; set < 64; set++) begin
        while (request_queue.size() > 2) begin
          @(negedge clk);
        end
        read(make_line(25'h0640, (set + 8 * range) % 64));
        write(make_line(25'h0640, (set + 8 * range) % 64), set % 2 == 1, random256(), 32'h0000_0F0F << (8 * (set % 3)));
      end
      wait (march_finished);
      wait_quiet();
    end
    for (int set = 0; set < 64; set++) begin
      read(make_line(25'h0640, set));
    end
    wait_quiet();
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  task automatic run_march();
    logic [30:0] lines[$];
    logic [30:0] ahead[$];
    logic [7:0] fail;
    int events_before;
    int accepted_before;
    int backs_before;
    for (int set = 0; set < 64; set++) begin
      write_line(make_line(25'h0600, set));
    end
    wait_quiet();
    events_before = ecc_events();
    march_quiet_limit = QUIET_MARCH_CYCLES;
    for (int range = 0; range < 8; range++) begin
      test_range(range[2:0], 8'h00, "fault-free");
    end
    march_quiet_limit = 0;
    for (int set = 0; set < 64; set++) begin
      read(make_line(25'h0600, set));
    end
    wait_quiet();

    march_beside_every_set();

    // a range under test during 1,000 hits, then again with snoops in every free slot
    install_lines(lines, 8, 15);
    march_with_stream(3'd1, lines, 1'b0);
    march_with_stream(3'd1, lines, 1'b1);

    // reads, writes and snoops on every set of the range through every March element
    for (int set = 16; set < 24; set++) begin
      write_line(make_line(25'h0700, set));
      read(make_line(25'h0701, set));
    end
    wait_quiet();
    fill_latency_low = 4;
    fill_latency_high = 8;
    ack_latency_low = 4;
    ack_latency_high = 8;
    command(CMD_LOCK, 3'd2, 3'd0, fail);
    command(CMD_DRAIN, 3'd2, 3'd0, fail);
    accepted_before = requests_accepted;
    traffic_stop = 1'b0;
    fork
      range_traffic(2, 3);
    join_none
    command(CMD_MARCH, 3'd2, 3'd0, fail);
    traffic_stop = 1'b1;
    if (fail !== 8'h00) begin
      error($sformatf("March on range 2 under traffic to the range reports ways %08b", fail));
    end
    $display("cycle %0d: %0d requests to range 2 accepted during its March", cycle, requests_accepted - accepted_before);
    command(CMD_RELEASE, 3'd2, 3'd0, fail);
    wait_quiet();
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
    for (int set = 16; set < 24; set++) begin
      for (int tag = 0; tag < 3; tag++) begin
        read(make_line(25'h0700 + tag, set));
      end
    end
    wait_quiet();
    if (ecc_events() != events_before) begin
      error($sformatf("March with traffic raised %0d ECC events", ecc_events() - events_before));
    end

    // A second DRAIN of a range already under test finds every set forced, so it writes
    // nothing back and only walks.
    for (int set = 24; set < 32; set++) begin
      write_line(make_line(25'h0680, set));
    end
    wait_quiet();
    command(CMD_LOCK, 3'd3, 3'd0, fail);
    command(CMD_DRAIN, 3'd3, 3'd0, fail);
    wait_quiet();
    backs_before = memory_write_backs;
    command(CMD_DRAIN, 3'd3, 3'd0, fail);
    if (memory_write_backs != backs_before) begin
      error($sformatf("a second DRAIN of range 3 wrote back %0d lines", memory_write_backs - backs_before));
    end
    command(CMD_MARCH, 3'd3, 3'd0, fail);
    command(CMD_RELEASE, 3'd3, 3'd0, fail);
    for (int set = 24; set < 32; set++) begin
      read(make_line(25'h0680, set));
      ahead.push_back(make_line(25'h0680, set));
    end
    wait_quiet();

    // whole arrays, with ready low half the time and read hits still in flight
    production_test(50, ahead);
    read_back_set(20, 25'h0700, 3);
  endtask

  // Stuck tag bits, and March failures per macro kind

  task automatic stuck_case(string where, int row, int bit_index, bit value, logic [7:0] expect_fail, string label);
    l2_fault_pkg::clear_faults();
    l2_fault_pkg::add_stuck(where, row, bit_index, value);
    test_range(3'd2, expect_fail, label);
  endtask

  task automatic run_faults();
    logic [30:0] lines[$];
    int from_cycle;
    logic [7:0] fail;
    int set;
    set = 40;
    march_quiet_limit = QUIET_MARCH_CYCLES;

    // tags with bits 3:0 clear, so the stuck-at-1 bits differ from every stored tag
    for (int index = 0; index < 8; index++) begin
      lines.push_back(make_line((index + 1) << 4, set));
    end
    from_cycle = cycle;
    l2_fault_pkg::add_stuck("u_tag.u_macro", set, 32 * 3 + 1, 1'b1);
    l2_fault_pkg::add_stuck("u_tag.u_macro", set, 32 * 5 + 2, 1'b1);
    l2_fault_pkg::add_stuck("u_tag.u_macro", set, 32 * 5 + 3, 1'b1);

    foreach (lines[index]) begin
      write_line(lines[index]);
      wait_quiet();
      read(lines[index]);
      wait_quiet();
      read(lines[index], 1'b1);
      wait_quiet();
    end
    for (int round = 0; round < 4; round++) begin
      foreach (lines[index]) begin
        read(lines[index]);
        if (index % 2 == 0) begin
          snoop(lines[index], round == 3);
        end
        random_write(lines[(index + 3) % 8]);
      end
    end
    wait_quiet();
    $display("cycle %0d: tag corrected events for way 3: %0b, uncorrectable for way 5: %0b", cycle,
             event_seen(from_cycle, 0, 3, set), event_seen(from_cycle, 1, 5, set));
    if (!event_seen(from_cycle, 1, 5, set)) begin
      error($sformatf("no uncorrectable tag event for way 5 of set %0d", set));
    end

    test_range(3'd5, 8'b0010_1000, "stuck tag bit in way 3, stuck pair in way 5");

    // quarantined and evacuated as the top does, faults still present
    ctl_qmask = 8'b0010_1000;
    command(CMD_EVACUATE, 3'd0, 3'd3, fail);
    command(CMD_EVACUATE, 3'd0, 3'd5, fail);
    foreach (lines[index]) begin
      write_line(lines[index]);
      read(lines[index]);
      wait_quiet();
      read(lines[index], 1'b1);
    end
    wait_quiet();
    l2_fault_pkg::clear_faults();
    ctl_qmask = 8'h00;
    test_range(3'd5, 8'h00, "faults cleared");
    foreach (lines[index]) begin
      read(lines[index]);
    end
    wait_quiet();

    // A quarantined way is never allocated: its data rows in set 44 hold a bad word.
    ctl_qmask = 8'b0000_0100;
    for (int index = 0; index < 8; index++) begin
      l2_fault_pkg::add_stuck("u_data_b0_h0.u_macro", 44 * 4 + 2, 8 * index, index % 2 == 0);
    end
    from_cycle = cycle;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 12; index++) begin
        write_line(make_line(25'h0A80 + index, 44));
        read(make_line(25'h0A80 + (index + 5) % 12, 44));
      end
      wait_quiet();
    end
    read_back_set(44, 25'h0A80, 12);
    if (event_seen(from_cycle, 2, -1, 44) || event_seen(from_cycle, 3, -1, 44)) begin
      error("a line of set 44 was placed in quarantined way 2");
    end
    l2_fault_pkg::clear_faults();
    ctl_qmask = 8'h00;

    // one stuck cell in each kind of macro, range 2 (sets 16 to 23)
    stuck_case("u_data_b2_h1.u_macro", 17 * 4 + 2, 77, 1'b1, 8'b0100_0000, "data b2h1 row 70");
    stuck_case("u_data_b0_h0.u_macro", 18 * 4 + 1, 3, 1'b0, 8'b0000_0010, "data b0h0 row 73");
    stuck_case("u_data_b3_h0.u_macro", 16 * 4 + 0, 127, 1'b1, 8'b0000_0001, "data b3h0 row 64");
    stuck_case("u_data_b1_h1.u_macro", 23 * 4 + 3, 64, 1'b0, 8'b1000_0000, "data b1h1 row 95");
    stuck_case("u_check_h0.u_macro", 19 * 4 + 3, 20, 1'b1, 8'b0000_1000, "check h0 row 79");
    stuck_case("u_check_h1.u_macro", 20 * 4 + 0, 63, 1'b0, 8'b0001_0000, "check h1 row 80");
    stuck_case("u_tag.u_macro", 21, 32 * 7 + 30, 1'b1, 8'b1000_0000, "tag row 21 way 7");
    stuck_case("u_tag.u_macro", 16, 0, 1'b0, 8'b0000_0001, "tag row 16 way 0");
    stuck_case("u_state.u_macro", 22, 3 * 2 + 2, 1'b0, 8'b0000_0100, "state row 22 way 2 parity");
    stuck_case("u_state.u_macro", 17, 3 * 6 + 0, 1'b1, 8'b0100_0000, "state row 17 way 6 state");
    stuck_case("u_state.u_macro", 23, 27, 1'b1, 8'h00, "state row 23 pseudo-LRU bit");

    // Every way of both halves: a data cell of the way, then a check cell of the way,
    // then a tag bit of the way with a state bit of the way three further on.
    for (int way = 0; way < 8; way++) begin
      l2_fault_pkg::clear_faults();
      l2_fault_pkg::add_stuck($sformatf("u_data_b%0d_h%0d.u_macro", (way + 1) % 4, way / 4), 4 * (16 + way) + way % 4,
                              (37 * way + 5) % 128, way % 2 == 0);
      test_range(3'd2, 8'h01 << way, $sformatf("data cell of way %0d", way));
    end
    for (int way = 0; way < 8; way++) begin
      l2_fault_pkg::clear_faults();
      l2_fault_pkg::add_stuck($sformatf("u_check_h%0d.u_macro", way / 4), 4 * (23 - way) + way % 4, (13 * way + 2) % 64,
                              way % 2 == 1);
      test_range(3'd2, 8'h01 << way, $sformatf("check cell of way %0d", way));
    end
    for (int way = 0; way < 8; way++) begin
      l2_fault_pkg::clear_faults();
      l2_fault_pkg::add_stuck("u_tag.u_macro", 16 + way, 32 * way + (7 * way + 3) % 32, way % 2 == 1);
      l2_fault_pkg::add_stuck("u_state.u_macro", 16 + way, 3 * ((way + 3) % 8) + way % 3, way % 2 == 0);
      test_range(3'd2, (8'h01 << way) | (8'h01 << ((way + 3) % 8)), $sformatf("tag bit of way %0d, state bit of way %0d",
                                                                           way, (way + 3) % 8));
    end
    l2_fault_pkg::clear_faults();
    test_range(3'd2, 8'h00, "faults cleared");

    // traffic over the tested range afterwards
    for (int index = 16; index < 24; index++) begin
      write_line(make_line(25'h0900, index));
      read(make_line(25'h0901, index));
    end
    wait_quiet();
    read_back_set(17, 25'h0900, 2);
  endtask

  // Races on one line or one set

  task automatic wait_accepts(int count);
    int target;
    target = requests_accepted + count;
    while (requests_accepted < target) begin
      @(negedge clk);
    end
  endtask

  task automatic run_races();
    logic [30:0] line;
    logic [30:0] dirty_line;
    int accepted;

    // a read of a dirty line that a fill to its set is just evicting
    for (int latency = 8; latency <= 32; latency += 8) begin
      fill_latency_low = latency;
      fill_latency_high = latency;
      fill_set(30, 25'h0800 + 16 * latency, 8, 1'b1);
      read(make_line(25'h0900 + latency, 30));
      for (int round = 0; round < 6; round++) begin
        for (int index = 0; index < 8; index++) begin
          read(make_line(25'h0800 + 16 * latency + index, 30));
        end
      end
      wait_quiet();
    end

    // two close read misses to one line share one fill
    for (int gap = 0; gap < 4; gap++) begin
      line = make_line(25'h0A00 + gap, 31);
      request_gap = gap;
      read(line);
      read(line);
      wait_quiet();
      request_gap = 0;
      if (reads_of_line[line] != 1) begin
        error($sformatf("two reads %0d cycles apart to one line made %0d memory reads", gap, reads_of_line[line]));
      end
    end
    line = make_line(25'h0A10, 31);
    read(line);
    write(line, 1'b1, random256(), 32'h0F0F_0F0F);
    read(line);
    wait_quiet();
    if (reads_of_line[line] != 1) begin
      error($sformatf("read, write and read to one line made %0d memory reads", reads_of_line[line]));
    end

    // a partial-write commit racing a fill to the same set
    fill_latency_low = 20;
    fill_latency_high = 20;
    dirty_line = make_line(25'h0B00, 32);
    for (int offset = 0; offset < 16; offset++) begin
      fill_set(32, 25'h0B00, 8, 1'b0);
      read(make_line(25'h0C00 + offset, 32));
      wait_accepts(1);
      cycles(12 + offset);
      write(make_line(25'h0B00 + offset % 8, 32), offset % 2 == 1, random256(), 32'h00FF_FF00);
      wait_quiet();
      read_back_set(32, 25'h0B00, 8);
      read(make_line(25'h0C00 + offset, 32));
      wait_quiet();
    end
    fill_latency_low = 20;
    fill_latency_high = 40;

    // reads of a line whose write-back is not acknowledged wait and see the written data
    ack_latency_low = 150;
    ack_latency_high = 150;
    dirty_line = make_line(25'h0D00, 33);
    write_line(dirty_line);
    wait_quiet();
    snoop(dirty_line, 1'b0);
    while (memory_write_backs == 0 || acks.size() == 0) begin
      @(negedge clk);
    end
    read(dirty_line);
    write(dirty_line, 1'b0, random256(), 32'hF000_000F);
    read(dirty_line);
    wait_quiet();
    fill_set(33, 25'h0D10, 8, 1'b1);
    for (int index = 0; index < 8; index++) begin
      read(make_line(25'h0D20 + index, 33));
    end
    cycles(60);
    read_back_set(33, 25'h0D10, 8);
    ack_latency_low = 10;
    ack_latency_high = 30;

    // four misses to four sets full of dirty ways
    for (int set = 34; set < 38; set++) begin
      fill_set(set, 25'h0E00, 8, 1'b1);
    end
    ack_latency_low = 60;
    ack_latency_high = 90;
    for (int set = 34; set < 38; set++) begin
      read(make_line(25'h0F00, set));
    end
    for (int set = 34; set < 38; set++) begin
      write(make_line(25'h0F01, set), 1'b0, random256(), 32'h0000_00FF);
    end
    wait_quiet();
    ack_latency_low = 10;
    ack_latency_high = 30;
    for (int set = 34; set < 38; set++) begin
      read_back_set(set, 25'h0E00, 8);
      read(make_line(25'h0F00, set));
      read(make_line(25'h0F01, set));
    end
    wait_quiet();

    // A snoop takes effect before a read of its line accepted after it, alone and
    // while earlier snoops still wait for their write-back acknowledgements.
    for (int gap = 1; gap < 5; gap++) begin
      int snoops_before;
      line = make_line(25'h0F70 + gap, 39);
      snoops_before = snoops_accepted;
      snoop(line, gap % 2 == 1);
      while (snoops_accepted == snoops_before) begin
        @(negedge clk);
      end
      cycles(gap - 1);
      read(line);
      wait_quiet();
    end
    for (int gap = 1; gap < 5; gap++) begin
      int snoops_before;
      snoops_before = snoops_accepted;
      for (int index = 0; index < 4; index++) begin
        write_line(make_line(25'h0F90 + 8 * gap + index, 40 + index));
      end
      wait_quiet();
      ack_latency_low = 80;
      ack_latency_high = 80;
      for (int index = 0; index < 4; index++) begin
        snoop(make_line(25'h0F90 + 8 * gap + index, 40 + index), 1'b0);
      end
      line = make_line(25'h0F80 + gap, 39);
      snoop(line, gap % 2 == 0);
      while (snoops_accepted < snoops_before + 5) begin
        @(negedge clk);
      end
      cycles(gap - 1);
      read(line);
      wait_quiet();
      ack_latency_low = 10;
      ack_latency_high = 30;
    end

    $display("cycle %0d: races: full line behind a write-back", cycle);
    full_line_behind_write_back();
    $display("cycle %0d: races: requests around a write-back's acknowledgement", cycle);
    around_write_back_ack();
    $display("cycle %0d: races: a full wait queue leaving", cycle);
    wait_queue_leaving();
    $display("cycle %0d: races: five wait-queue entries", cycle);
    five_entry_wait_queue();
    $display("cycle %0d: races: write and read behind a write-back", cycle);
    write_read_behind_write_back();
    $display("cycle %0d: races: reads while the fill buffers are busy", cycle);
    reads_while_buffers_busy();
    $display("cycle %0d: races: snoop and write together", cycle);
    snoop_and_write_together();
    $display("cycle %0d: races: writes beside an evicting fill", cycle);
    writes_beside_evicting_fill();
    $display("cycle %0d: races: read and snoop of one line together", cycle);
    read_and_snoop_together();
    $display("cycle %0d: races: a snoop behind a slow fill beside a hit stream", cycle);
    snoop_behind_fill_beside_stream();
    $display("cycle %0d: races: a snoop and a read around a fill", cycle);
    snoop_and_read_around_fill();
    $display("cycle %0d: races: traffic under back-pressure", cycle);

    // responses and IDs under back-pressure
    rsp_ready_percent = 40;
    snp_rsp_ready_percent = 50;
    make_pool(4, 10, 25'h1000);
    traffic(1500, 35, 25);
    wait_quiet();
    rsp_ready_percent = 100;
    snp_rsp_ready_percent = 100;
  endtask

  // A read miss and a snoop of its line, offered together or with the snoop a cycle
  // later. The read is accepted first or on the same edge, so it takes effect first and
  // the snoop finds the line it installed (Clean, as nothing wrote it).
  task automatic read_and_snoop_together();
    logic [30:0] line;
    int hits_before;
    int dirty_before;
    int together;
    together = 0;
    for (int index = 0; index < 16; index++) begin
      line = make_line(25'h3400 + index, 40 + index % 8);
      hits_before = snoop_hits;
      dirty_before = snoop_dirty;
      read(line);
      if (index >= 8) begin
        cycles(1);
      end
      snoop(line, index % 2 == 1);
      wait_quiet();
      if (snoop_accept_last < read_accept_last) begin
        continue;
      end
      together += int'(snoop_accept_last == read_accept_last);
      if (snoop_hits != hits_before + 1 || snoop_dirty != dirty_before) begin
        error($sformatf("read of %s accepted %0d cycles before a snoop of it: the snoop gave hit %0d dirty %0d",
                        ref_model.line_text(full_line(line)), snoop_accept_last - read_accept_last,
                        snoop_hits - hits_before, snoop_dirty - dirty_before));
      end
    end
    $display("read and snoop of one line: %0d of 16 pairs accepted on one edge", together);
    if (together == 0) begin
      error("no read and snoop of one line were accepted on one edge");
    end
  endtask

  // A snoop that waits for a slow fill of its line must leave a stream of read hits
  // beside it at one beat a cycle, each hit within the latency bound.
  task automatic snoop_behind_fill_beside_stream();
    logic [30:0] lines[$];
    logic [30:0] line;
    for (int index = 0; index < 16; index++) begin
      lines.push_back(make_line(25'h3500 + index, 48 + index % 8));
      read(lines[index]);
    end
    wait_quiet();
    line = make_line(25'h3580, 33);
    fill_latency_low = 400;
    fill_latency_high = 400;
    read(line);
    cycles(4);
    snoop(line, 1'b0);
    cycles(20);
    stream_reads(lines, 120);
    wait_quiet();
    fill_latency_low = 20;
    fill_latency_high = 40;
  endtask

  // Returns at least a quarter cycle after a rising edge, from which inputs are
  // sampled on edge target at the earliest.
  task automatic wait_edge(int target);
    @(posedge clk);
    #(period_ns / 4.0);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic present_read_at(logic [30:0] line, int target, output int accepted_at);
    int accepted;
    if (cycle < target) begin
      wait_edge(target);
    end
    accepted = requests_accepted;
    read(line);
    while (requests_accepted == accepted) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    accepted_at = read_accept_last;
  endtask

  // A read miss R0 of an absent line, and two invalidating snoops of the line that wait
  // behind R0's buffer. Around R0's fill (edge F for beat 0, F+1 for beat 1), a cleaning
  // or invalidating snoop S1 and a read R1 of the line are accepted, S1 at F-2 to F+12
  // and R1 on the same edge or one or two edges later. The first snoop must hit the line
  // that R0 installed and the second must miss. An S1 accepted before R1 must miss too,
  // because the line cannot be present at its turn. With R1 on the same edge, R1 goes
  // first, but a read that hits may pass the snoops waiting for its line, so S1 may then
  // answer either way. A read hit of another line right behind R1 must still take at
  // most 8 edges.
  task automatic snoop_and_read_around_fill();
    logic [30:0]   line;
    logic [30:0]   hit_line;
    snoop_record_t records[$];
    int            index;
    int            snoops_before;
    int            hits_before;
    int            due;
    int            fill_edge;
    int            snoop_edge;
    int            read_edge;
    bit            read_first;
    int            placed;
    int            report_placement[2];
    int            late_hits;
    hit_line = make_line(25'h4400, 20);
    read(hit_line);
    wait_quiet();
    index = 0;
    placed = 0;
    late_hits = 0;
    report_placement = '{0, 0};
    hits_before = hits_measured;
    for (int kind = 0; kind < 2; kind++) begin
      for (int lead = 0; lead <= 2; lead++) begin
        for (int offset = -2; offset <= 12; offset++) begin
          line = make_line(25'h4410 + index, 21 + index % 8);
          index++;
          fill_latency_of_line[line] = 40;
          snoop_log.delete();
          recording_snoops = 1'b1;
          read(line);
          wait_accepts(1);
          snoops_before = snoops_accepted;
          snoop(line, 1'b1);
          snoop(line, 1'b1);
          wait_snoop_accepts(snoops_before + 2);
          while (!reads_of_line.exists(line)) begin
            @(negedge clk);
          end
          due = -1;
          foreach (fills[candidate]) begin
            if (fills[candidate].line == line) begin
              due = fills[candidate].due;
            end
          end
          fill_start_cycle.delete(line);

          // S1 and R1 in the order of the sweep
          if (lead < 0) begin
            present_read_at(line, due + offset + lead, read_edge);
            if (cycle < due + offset) begin
              wait_edge(due + offset);
            end
            snoop(line, kind == 1);
          end else if (lead == 0) begin
            wait_edge(due + offset);
            snoop(line, kind == 1);
            present_read_at(line, due + offset, read_edge);
          end else begin
            wait_edge(due + offset);
            snoop(line, kind == 1);
            present_read_at(line, due + offset + lead, read_edge);
          end
          read(hit_line, 1'b1);
          while (!fill_start_cycle.exists(line)) begin
            @(negedge clk);
          end
          fill_edge = fill_start_cycle[line];
          wait_quiet();
          recording_snoops = 1'b0;

          records.delete();
          foreach (snoop_log[entry]) begin
            if (snoop_log[entry].line == line) begin
              records.push_back(snoop_log[entry]);
            end
          end
          records.sort() with (item.accept_cycle);
          if (records.size() != 3) begin
            error($sformatf("around a fill: %0d snoop responses for %s, expected 3", records.size(),
                            ref_model.line_text(full_line(line))));
            continue;
          end
          snoop_edge = records[2].accept_cycle;
          read_first = read_edge <= snoop_edge;
          placed += int'(snoop_edge - fill_edge == offset && read_edge - snoop_edge == lead);
          if (snoop_edge - fill_edge == 6 && read_edge - fill_edge == 7) begin
            report_placement[kind]++;
          end
          if (records[0].hit !== 1'b1 || records[1].hit !== 1'b0) begin
            error($sformatf("around a fill: the invalidating snoops behind the first read of %s gave hit %0b and %0b, expected 1 and 0",
                            ref_model.line_text(full_line(line)), records[0].hit, records[1].hit));
          end
          if (!read_first && records[2].hit !== 1'b0 || records[2].dirty !== 1'b0) begin
            error($sformatf("around a fill: %s snoop of %s accepted %0d edges after the fill, with a read at %0d, gave hit %0b dirty %0b, expected %s",
                            kind == 1 ? "an invalidating" : "a cleaning", ref_model.line_text(full_line(line)),
                            snoop_edge - fill_edge, read_edge - fill_edge, records[2].hit, records[2].dirty,
                            read_first ? "dirty 0" : "hit 0 dirty 0"));
          end
          late_hits += int'(read_first && records[2].hit === 1'b0);
        end
      end
    end
    $display("cycle %0d: snoop and read around a fill: %0d of %0d placements as intended, the read at F+7 behind a snoop at F+6 %0d times with a cleaning snoop and %0d with an invalidating one, %0d hits measured",
             cycle, placed, index, report_placement[0], report_placement[1], hits_measured - hits_before);
    $display("cycle %0d: snoop and read around a fill: %0d snoops missed behind a read of their line on the same edge",
             cycle, late_hits);
    if (report_placement[0] == 0 || report_placement[1] == 0) begin
      error("around a fill: no snoop was accepted at F+6 with the read at F+7 for both snoop kinds");
    end
    if (hits_measured - hits_before < index) begin
      error($sformatf("around a fill: only %0d of %0d read hits were measured", hits_measured - hits_before, index));
    end
  endtask

  // Cases that the protocol models found

  logic [7:0]   background_fail;

  task automatic wait_snoop_accepts(int target);
    while (snoops_accepted < target) begin
      @(negedge clk);
    end
  endtask

  // A write and then a read of one line while the line's write-back waits for its
  // acknowledgement. The read must see the write (design review, finding 18).
  task automatic write_read_behind_write_back();
    logic [30:0] line;
    logic [7:0] fail;
    int snoop_count;
    ack_latency_low = 60;
    ack_latency_high = 60;

    // the write-back comes from a cleaning snoop
    for (int offset = 0; offset < 12; offset++) begin
      line = make_line(25'h1A00 + offset, 44);
      write_line(line);
      wait_quiet();
      snoop_count = snoops_accepted;
      snoop(line, offset % 3 == 0);
      wait_snoop_accepts(snoop_count + 1);
      cycles(offset);
      write(line, offset % 2 == 1, random256(), 32'h0F0F_F0F0);
      read(line);
      wait_quiet();
      read(line);
      wait_quiet();
    end

    // The write-back comes from a drain step. The line is alone in set 48, the first set
    // of range 6, so the offsets sweep over the drain's steps for that set.
    for (int offset = 0; offset < 16; offset++) begin
      line = make_line(25'h1B00 + offset, 48);
      write_line(line);
      wait_quiet();
      command(CMD_LOCK, 3'd6, 3'd0, fail);
      command_accepted = 1'b0;
      command_done = 1'b0;
      fork
        command(CMD_DRAIN, 3'd6, 3'd0, background_fail);
      join_none
      while (!command_accepted) begin
        @(negedge clk);
      end
      cycles(offset);
      write(line, offset % 2 == 1, random256(), 32'h3C3C_3C3C);
      read(line);
      while (!command_done) begin
        @(negedge clk);
      end
      command(CMD_MARCH, 3'd6, 3'd0, fail);
      command(CMD_RELEASE, 3'd6, 3'd0, fail);
      wait_quiet();
      read(line);
      wait_quiet();
    end
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  // A full line written while the line's write-back waits for its acknowledgement. The
  // install waits for the write-back to end, and a read behind it sees the new line.
  task automatic full_line_behind_write_back();
    logic [30:0] line;
    int          snoop_count;
    ack_latency_low = 60;
    ack_latency_high = 60;
    for (int offset = 0; offset < 8; offset++) begin
      line = make_line(25'h1A40 + offset, 43);
      write_line(line);
      wait_quiet();
      snoop_count = snoops_accepted;
      snoop(line, offset % 2 == 1);
      wait_snoop_accepts(snoop_count + 1);
      cycles(2 * offset);
      write_line(line);
      read(line);
      wait_quiet();
      read(line);
      wait_quiet();
    end
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  // A read waits for the write-back of an invalidated line, and a second read or a snoop
  // of the line arrives 14 to 29 cycles later, around the acknowledgement. The second one
  // waits for the buffer, goes in behind the waiting read once the buffer is free, or
  // finds the first read's fetch.
  task automatic around_write_back_ack();
    logic [30:0] line;
    int          backs;
    ack_latency_low = 24;
    ack_latency_high = 24;
    for (int offset = 0; offset < 16; offset++) begin
      line = make_line(25'h1A80 + offset, 42);
      write_line(line);
      wait_quiet();
      backs = write_back_lines.size();
      snoop(line, 1'b1);
      while (write_back_lines.size() == backs) begin
        @(negedge clk);
      end
      read(line);
      cycles(14 + offset);
      if (offset % 2 == 0) begin
        read(line);
      end else begin
        snoop(line, 1'b0);
      end
      wait_quiet();
    end
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  // Four wait-queue entries: a snoop and a read of a line that is being written back,
  // then a read miss and a snoop of a Dirty line that wait for any buffer while a fill
  // holds the only fill buffer. The acknowledgement is swept around the install of the
  // fill, so the entries leave in every order that the two buffers allow, some of them
  // issued on consecutive cycles while others stay.
  task automatic wait_queue_leaving();
    logic [30:0] fill_line;
    logic [30:0] back_line;
    logic [30:0] dirty_line;
    int          backs;
    int          snoops_before;
    fill_latency_low = 60;
    fill_latency_high = 60;
    for (int offset = 0; offset < 24; offset++) begin
      fill_line = make_line(25'h1E80 + offset, 16);
      back_line = make_line(25'h1EA0 + offset, 17);
      dirty_line = make_line(25'h1EC0 + offset, 18);
      write_line(back_line);
      write_line(dirty_line);
      wait_quiet();
      ack_latency_low = 48 + offset;
      ack_latency_high = 48 + offset;
      read(fill_line);
      backs = write_back_lines.size();
      snoop(back_line, 1'b0);
      while (write_back_lines.size() == backs) begin
        @(negedge clk);
      end
      snoops_before = snoops_accepted;
      snoop(back_line, 1'b0);
      wait_snoop_accepts(snoops_before + 1);
      cycles(2);
      read(back_line);
      read(make_line(25'h1EE0 + offset, 19));
      wait_accepts(2);
      cycles(2);
      snoop(dirty_line, offset % 2 == 1);
      wait_quiet();
    end
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  // Five wait-queue entries, in this order: a read and a snoop of a line being fetched,
  // a read and a snoop of a line in write-back, and a snoop of a Dirty line that waits
  // for any buffer. At the write-back's acknowledgement the read in the middle and the
  // last snoop leave on consecutive cycles. The snoop between them waits behind the
  // read, and the entries of the fetched line wait for a fill that comes later.
  task automatic five_entry_wait_queue();
    logic [30:0] back_line;
    logic [30:0] fetch_line;
    logic [30:0] dirty_line;
    int          backs;
    int          snoops_before;
    for (int round = 0; round < 4; round++) begin
      back_line = make_line(25'h1F00 + round, 8);
      fetch_line = make_line(25'h1F10 + round, 9);
      dirty_line = make_line(25'h1F20 + round, 10);
      write_line(back_line);
      write_line(dirty_line);
      wait_quiet();
      ack_latency_low = 200 + 2 * round;
      ack_latency_high = 200 + 2 * round;
      fill_latency_low = 320;
      fill_latency_high = 320;
      backs = write_back_lines.size();
      snoop(back_line, 1'b0);
      while (write_back_lines.size() == backs) begin
        @(negedge clk);
      end
      read(fetch_line);
      wait_accepts(1);
      cycles(4);
      read(fetch_line);
      wait_accepts(1);
      cycles(4);
      snoops_before = snoops_accepted;
      snoop(fetch_line, 1'b0);
      wait_snoop_accepts(snoops_before + 1);
      cycles(4);
      read(back_line);
      wait_accepts(1);
      cycles(4);
      snoop(back_line, round % 2 == 0);
      wait_snoop_accepts(snoops_before + 2);
      cycles(4);
      snoop(dirty_line, round % 2 == 1);
      wait_quiet();
    end
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
  endtask

  // Partial write misses whose fills come late hold every buffer that takes fills,
  // whatever their number. Requests queued after them are accepted while all are busy.
  task automatic occupy_fill_buffers(int tag);
    fill_latency_low = 150;
    fill_latency_high = 250;
    for (int index = 0; index < 6; index++) begin
      write(make_line(tag + index, 56 + index), index % 2 == 1, random256(), 32'h00F0_0F00);
    end
  endtask

  task automatic reads_while_buffers_busy();
    logic [30:0] line;
    logic [30:0] hit_line;
    logic [30:0] dirty_line;

    // Two reads of an absent line while every fill buffer is busy and the reserved
    // buffer writes back another line. Both complete, with one fill (finding 19).
    hit_line = make_line(25'h1C80, 29);
    dirty_line = make_line(25'h1C81, 62);
    read(hit_line);
    write_line(dirty_line);
    wait_quiet();
    line = make_line(25'h1C00, 62);
    ack_latency_low = 300;
    ack_latency_high = 300;
    snoop(dirty_line, 1'b0);
    occupy_fill_buffers(25'h1C10);
    read(line);
    read(line);
    read(hit_line, 1'b1);
    wait_quiet();
    ack_latency_low = 10;
    ack_latency_high = 30;
    if (reads_of_line[line] != 1) begin
      error($sformatf("two reads of an absent line behind busy fill buffers made %0d memory reads", reads_of_line[line]));
    end

    // A read and then a full-line write to one absent line while the fill buffers are
    // busy. The read returns the data from before the write (finding 24).
    line = make_line(25'h1C01, 63);
    occupy_fill_buffers(25'h1C20);
    read(line);
    write(line, 1'b0, random256(), '1);
    write(line, 1'b1, random256(), '1);
    wait_quiet();
    read(line);
    wait_quiet();
    occupy_fill_buffers(25'h1C30);
    read(line);
    write_line(line);
    read(line);
    wait_quiet();
    fill_latency_low = 20;
    fill_latency_high = 40;
  endtask

  // A snoop and a write to one line accepted on consecutive cycles, or on one edge.
  // Four snoop responses held by cl_snp_rsp_ready keep the snoop in its accept
  // register while the write arrives (finding 20).
  task automatic snoop_and_write_together();
    logic [30:0] line;
    int snoop_count;
    int accepted;
    int waited;
    int gap;
    int intended[4];
    int spaced;
    int consecutive;
    int held;
    intended = '{1, 2, 0, -1};
    held = 0;
    spaced = 0;
    consecutive = 0;
    for (int order = 0; order < 4; order++) begin
      for (int kind = 0; kind < 3; kind++) begin
        line = make_line(25'h1D00 + 4 * order + kind, 45);
        case (kind)
          1: read(line);
          2: write_line(line);
          default: begin
          end
        endcase
        wait_quiet();

        snp_rsp_ready_percent = 0;
        snoop_count = snoops_accepted;
        for (int index = 0; index < 4; index++) begin
          snoop(make_line(25'h1D80 + 4 * order + index, 46), 1'b0);
        end
        wait_snoop_accepts(snoop_count + 4);
        cycles(8);

        // order 0 and 1: snoop first by one or two cycles; 2: one edge; 3: write first
        snoop_count = snoops_accepted;
        accepted = requests_accepted;
        if (order == 2) begin
          snoop(line, kind == 1);
          write(line, 1'b0, random256(), 32'h0000_FFFF);
        end else if (order == 3) begin
          write(line, 1'b0, random256(), 32'h0000_FFFF);
          waited = 0;
          while (requests_accepted == accepted && waited < 40) begin
            @(posedge clk);
            #(period_ns / 4.0);
            waited++;
          end
          snoop(line, kind == 1);
        end else begin
          snoop(line, kind == 1);
          waited = 0;
          while (snoops_accepted == snoop_count && waited < 40) begin
            @(posedge clk);
            #(period_ns / 4.0);
            waited++;
          end
          repeat (order) @(posedge clk);
          write(line, 1'b0, random256(), 32'h0000_FFFF);
        end

        // both are taken into their accept registers, whatever waits behind them
        waited = 0;
        while ((snoops_accepted == snoop_count || requests_accepted == accepted) && waited < 40) begin
          @(negedge clk);
          waited++;
        end
        gap = write_accept_cycle - snoop_accept_last;
        if (snoops_accepted == snoop_count || requests_accepted == accepted) begin
          $display("cycle %0d: snoop and write to one line: not both accepted within 40 cycles (order %0d)", cycle, order);
          gap = 99;
        end
        spaced += int'(gap == intended[order]);
        consecutive += int'(order == 0 && gap == 1);
        held += int'(cl_snp_req_ready === 1'b0);
        cycles(24);
        snp_rsp_ready_percent = 100;
        wait_quiet();
        read(line);
        wait_quiet();
      end
    end
    $display("cycle %0d: snoop and write to one line: %0d of 12 pairs accepted as spaced, %0d of 3 with the snoop one cycle ahead, %0d with the snoop held",
             cycle, spaced, consecutive, held);
    if (consecutive == 0) begin
      error("no snoop and write to one line were accepted with the snoop one cycle ahead");
    end
  endtask

  // Partial writes to every line of a set full of dirty lines, swept around the install
  // of a fill that evicts one of them (finding 23).
  task automatic writes_beside_evicting_fill();
    logic [30:0] line;
    int group;
    fill_latency_low = 12;
    fill_latency_high = 12;
    for (int offset = 0; offset < 30; offset += 3) begin
      group = 25'h1E00 + 16 * offset;
      fill_set(47, group, 8, 1'b1);
      line = make_line(25'h2F00 + offset, 47);
      read(line);
      wait_accepts(1);
      cycles(offset);
      for (int index = 0; index < 8; index++) begin
        write(make_line(group + index, 47), index % 2 == 1, random256(), 32'h00FF_FF00);
      end
      wait_quiet();
      read_back_set(47, group, 8);
      read(line);
      wait_quiet();
    end
    fill_latency_low = 20;
    fill_latency_high = 40;
  endtask

  // Posted writes presented on consecutive cycles

  int           write_bursts;
  real          worst_write_rate;

  // Writes to one line, none completing the line, so the line's buffer gathers them all
  // and always has room. With blank set every fifth write has no strobe set. In a checked
  // burst every write must be accepted on the cycle after the one before.
  task automatic write_burst(logic [30:0] line, int count, bit strict, bit blank = 1'b0);
    logic [31:0] strobes;
    int late;
    real rate;
    write_accepts.delete();
    recording_writes = 1'b1;
    for (int index = 0; index < count; index++) begin
      strobes = random32() | 32'h0000_0001;
      if (blank && index % 5 == 4) begin
        strobes = '0;
      end
      if (index % 2 == 1) begin
        strobes[31] = 1'b0;
      end
      write(line, index % 2 == 1, random256(), strobes);
    end
    while (write_accepts.size() < count) begin
      @(negedge clk);
    end
    recording_writes = 1'b0;
    late = 0;
    for (int index = 1; index < count; index++) begin
      if (write_accepts[index] != write_accepts[index - 1] + 1) begin
        late++;
        if (strict && late <= 3) begin
          error($sformatf("posted write %0d of a burst to %s was accepted %0d cycles after the one before", index,
                          ref_model.line_text(full_line(line)), write_accepts[index] - write_accepts[index - 1]));
        end
      end
    end
    rate = real'(count) * 1000.0 / real'(write_accepts[count - 1] - write_accepts[0] + 1);
    $display("cycle %0d: %0d posted writes to %s%s, presented %s, accepted over %0d cycles", cycle, count,
             ref_model.line_text(full_line(line)), blank ? " (every fifth with no strobe)" : "",
             request_gap == 0 ? "back to back" : $sformatf("one every %0d cycles", request_gap + 1),
             write_accepts[count - 1] - write_accepts[0] + 1);
    if (strict) begin
      if (write_bursts == 0 || rate < worst_write_rate) begin
        worst_write_rate = rate;
      end
      write_bursts++;
    end
  endtask

  // Writes to several lines, one line after another, presented on consecutive cycles.
  // Partial writes never complete a line, while whole ones write both beats of it. The
  // first write of a line may wait for a buffer, but once it holds one, every later
  // write of the line must be accepted on the cycle after the one before. The second
  // write of a line must come within wait_limit cycles of the last write of the line
  // before, or of the first write for the first line (no limit when negative).
  task automatic line_bursts(logic [30:0] lines[$], int per_line, bit whole, int first_limit, int wait_limit,
                             string label);
    logic [31:0] strobes;
    int base;
    int start;
    int late;
    int waited;
    write_accepts.delete();
    recording_writes = 1'b1;
    foreach (lines[line_index]) begin
      for (int index = 0; index < per_line; index++) begin
        strobes = random32() | 32'h0000_0001;
        if (index % 2 == 1) begin
          strobes[31] = 1'b0;
        end
        if (whole) begin
          strobes = '1;
        end
        write(lines[line_index], index % 2 == 1, random256(), strobes);
      end
    end
    while (write_accepts.size() < lines.size() * per_line) begin
      @(negedge clk);
    end
    recording_writes = 1'b0;

    late = 0;
    foreach (lines[line_index]) begin
      base = line_index * per_line;
      start = line_index == 0 ? write_accepts[0] : write_accepts[base - 1];
      waited = write_accepts[base + 1] - start;
      if (line_index == 0 ? first_limit >= 0 && waited > first_limit : waited > wait_limit) begin
        error($sformatf("%s: the second write to %s was accepted %0d cycles after the %s, more than %0d", label,
                        ref_model.line_text(full_line(lines[line_index])), waited,
                        line_index == 0 ? "first" : "last write to the line before",
                        line_index == 0 ? first_limit : wait_limit));
      end
      for (int index = 2; index < per_line; index++) begin
        if (write_accepts[base + index] != write_accepts[base + index - 1] + 1) begin
          late++;
          if (late <= 3) begin
            error($sformatf("%s: write %0d of %0d to %s was accepted %0d cycles after the one before", label, index + 1,
                            per_line,
                            ref_model.line_text(full_line(lines[line_index])),
                            write_accepts[base + index] - write_accepts[base + index - 1]));
          end
        end
      end
    end
    $display("cycle %0d: %s: %0d writes to %0d lines accepted over %0d cycles, %0d of them late", cycle, label,
             write_accepts.size(), lines.size(), write_accepts[$] - write_accepts[0] + 1, late);
  endtask

  // Bursts of 16 partial writes to three present lines. With a single buffer for posted
  // writes, the second burst waits for the first line's commit: 3 edges until the last
  // write's bytes are in the buffer, 4 of gather time, a read slot and a write slot 8
  // edges apart, the buffer free one edge after the write slot's compare, and a slot
  // each for the next line's first write and the acceptance of its second. That is 17
  // edges, and the check allows 24.
  task automatic bursts_to_present_lines();
    logic [30:0] lines[$];
    for (int index = 0; index < 3; index++) begin
      lines.push_back(make_line(25'h4000 + index, 50 + index));
      read(lines[index]);
    end
    wait_quiet();
    line_bursts(lines, 16, 1'b0, 1, 24, "bursts to three present lines");
    wait_quiet();
    foreach (lines[index]) begin
      read(lines[index]);
    end
    wait_quiet();
  endtask

  // Eight absent lines written whole, each beat 1 right behind its beat 0. Every line
  // lands in one buffer with a full mask and is committed without a memory read. The
  // full commit can issue 4 edges after the second beat's acceptance and frees the
  // buffer one edge after its compare, so the next line's second beat should come about
  // 7 cycles after this one's. The check allows 12.
  task automatic whole_lines_back_to_back();
    logic [30:0] lines[$];
    for (int index = 0; index < 8; index++) begin
      lines.push_back(make_line(25'h4010 + index, 50 + index));
    end
    line_bursts(lines, 2, 1'b1, 1, 12, "eight whole absent lines");
    wait_quiet();
    foreach (lines[index]) begin
      if (reads_of_line.exists(lines[index])) begin
        error($sformatf("%s, written whole with both beats back to back, was read from memory",
                        ref_model.line_text(full_line(lines[index]))));
      end
      read(lines[index]);
    end
    wait_quiet();
  endtask

  // Every buffer that takes writes but one is held by a write miss whose fill takes 600
  // cycles, and the last one by a write miss whose fill takes 60. A burst of 16 partial
  // writes to a present line waits for that last buffer and then goes on at one write a
  // cycle. Its second write must come within 16 cycles of the freeing fill's first beat,
  // which leaves room for the install and the first write's issue.
  task automatic burst_behind_held_buffers();
    logic [30:0] present_line;
    logic [30:0] fast_line;
    logic [30:0] held[$];
    logic [30:0] lines[$];
    int limit;

    // one read credit for each buffer that takes fills
    if (read_slots < LINE_BUFFERS - 1) begin
      read_credits_owed += LINE_BUFFERS - 1 - read_slots;
      read_slots = LINE_BUFFERS - 1;
    end

    present_line = make_line(25'h4020, 58);
    read(present_line);
    wait_quiet();
    for (int index = 0; index < LINE_BUFFERS - 2; index++) begin
      held.push_back(make_line(25'h4021 + index, 59 + index));
      fill_latency_of_line[held[index]] = 600;
      write(held[index], index % 2 == 1, random256(), 32'h00F0_0F00);
    end
    fast_line = make_line(25'h4028, 58);
    fill_latency_of_line[fast_line] = 60;
    write(fast_line, 1'b0, random256(), 32'h0FF0_0000);
    wait_accepts(LINE_BUFFERS - 1);

    lines.push_back(present_line);
    line_bursts(lines, 16, 1'b0, -1, 0, $sformatf("a burst behind %0d held buffers", LINE_BUFFERS - 1));
    if (!fill_start_cycle.exists(fast_line)) begin
      error("the burst behind held buffers went ahead with no buffer freed");
    end else begin
      limit = fill_start_cycle[fast_line] + 16;
      $display("cycle %0d: the freeing fill started at cycle %0d, the burst's writes were accepted at cycles %0d, %0d and %0d",
               cycle, fill_start_cycle[fast_line], write_accepts[0], write_accepts[1], write_accepts[15]);
      if (write_accepts[1] > limit) begin
        error($sformatf("the second write of a burst behind held buffers was accepted %0d cycles after the freeing fill",
                        write_accepts[1] - fill_start_cycle[fast_line]));
      end
    end
    wait_quiet();
    read(present_line);
    read(fast_line);
    foreach (held[index]) begin
      read(held[index]);
    end
    wait_quiet();
  endtask

  // A present line written whole, beat after beat, so that its buffer installs in one
  // slot, then a partial write of the line presented 1 to 7 edges after the second beat.
  // The install issues 4 edges after the second beat's acceptance, so a partial write
  // accepted on that edge comes to issue while the install, which frees the line's
  // buffer, is at compare. The write must then wait for a free buffer. Every other
  // buffer that takes writes is held by a write miss with a long fill, so that no free
  // buffer hides a write that issues too early. Each line is read back at once.
  // Fills of the given lines that are held back are due at once, and later reads of
  // those lines take the usual latency.
  function automatic void release_fills(logic [30:0] lines[$]);
    foreach (fills[pending]) begin
      foreach (lines[index]) begin
        if (fills[pending].line == lines[index] && fills[pending].due > cycle) begin
          fills[pending].due = cycle;
        end
      end
    end
    foreach (lines[index]) begin
      fill_latency_of_line.delete(lines[index]);
    end
  endfunction

  task automatic write_behind_install();
    logic [30:0] lines[$];
    logic [30:0] held[$];
    logic [31:0] strobes;
    int          offsets[int];
    string       placements;
    int          accepted;
    int          second_beat;
    int          target;
    int          index;

    // one read credit for each held buffer
    if (read_slots < LINE_BUFFERS - 1) begin
      read_credits_owed += LINE_BUFFERS - 1 - read_slots;
      read_slots = LINE_BUFFERS - 1;
    end

    for (int line_index = 0; line_index < 14; line_index++) begin
      lines.push_back(make_line(25'h4030 + line_index, 30 + line_index));
      read(lines[line_index]);
    end
    wait_quiet();

    // Hold the other buffers, one write miss at a time. Their fills are released by
    // hand once the sweep has ended. Sign-off's mutant runs build the slice at its
    // default size whatever the define says, so a write miss that finds no buffer
    // within 200 cycles ends the holding: the fills are released and the sweep runs
    // with no buffer held.
    for (int buffer = 0; buffer < LINE_BUFFERS - 2; buffer++) begin
      int unsigned start;
      held.push_back(make_line(25'h4040 + buffer, 44 + buffer));
      fill_latency_of_line[held[buffer]] = 1000000;
      write(held[buffer], buffer % 2 == 1, random256(), 32'h0F0F_00F0);
      start = cycle;
      while (!reads_of_line.exists(held[buffer]) && cycle < start + 200) begin
        @(negedge clk);
      end
      if (!reads_of_line.exists(held[buffer])) begin
        $display("cycle %0d: a write behind an install: the slice holds %0d write misses, not the %0d that %0d line buffers give; the sweep runs with none held",
                 cycle, buffer, LINE_BUFFERS - 2, LINE_BUFFERS);
        release_fills(held);
        wait_quiet();
        held.delete();
        break;
      end
    end

    index = 0;
    for (int first_beat = 0; first_beat < 2; first_beat++) begin
      for (int gap = 0; gap <= 6; gap++) begin
        accepted = requests_accepted;
        write(lines[index], first_beat, random256(), '1);
        write(lines[index], !first_beat, random256(), '1);
        while (requests_accepted < accepted + 2) begin
          @(posedge clk);
          #(period_ns / 4.0);
        end
        second_beat = write_accept_cycle;

        // partial write, gap idle edges after the second beat
        target = second_beat + 1 + gap;
        if (cycle < target) begin
          wait_edge(target);
        end
        strobes = random32() | 32'h0000_0001;
        strobes[31] = 1'b0;
        write(lines[index], gap % 2 == 1, random256(), strobes);
        while (requests_accepted < accepted + 3) begin
          @(posedge clk);
          #(period_ns / 4.0);
        end
        offsets[write_accept_cycle - second_beat]++;

        read(lines[index]);
        while (requests_accepted < accepted + 4 || ref_model.reads_outstanding() > 0) begin
          @(negedge clk);
        end
        cycles(8);
        index++;
      end
    end
    placements = "";
    foreach (offsets[offset]) begin
      placements = {placements, $sformatf(" %0d (%0d)", offset, offsets[offset])};
    end
    $display("cycle %0d: a write behind an install: partial writes accepted at edges after the second beat:%s", cycle,
             placements);
    if (!offsets.exists(4)) begin
      error("a write behind an install: no partial write was accepted on the install's issue edge");
    end
    foreach (held[buffer]) begin
      if (fill_start_cycle.exists(held[buffer])) begin
        error($sformatf("a write behind an install: the fill of %s came before the sweep ended",
                        ref_model.line_text(full_line(held[buffer]))));
      end
    end
    release_fills(held);

    wait_quiet();
    foreach (held[buffer]) begin
      read(held[buffer]);
    end
    wait_quiet();
  endtask

  task automatic run_writes();
    logic [30:0] line;
    logic [30:0] other;

    // a line that is present, then one that is absent
    line = make_line(25'h2100, 24);
    read(line);
    wait_quiet();
    write_burst(line, 16, 1'b1);
    read(line);
    wait_quiet();
    line = make_line(25'h2101, 25);
    write_burst(line, 16, 1'b1);
    read(line);
    wait_quiet();

    // a write with no strobe set is accepted and has no effect, so it must not slow the burst
    line = make_line(25'h2106, 24);
    read(line);
    wait_quiet();
    write_burst(line, 16, 1'b1, 1'b1);
    read(line);
    wait_quiet();

    // Writes presented one every two and every four cycles. The interface sets no rate
    // for them, so these are printed only.
    request_gap = 1;
    write_burst(line, 8, 1'b0);
    request_gap = 3;
    write_burst(line, 8, 1'b0);
    request_gap = 0;
    read(line);
    wait_quiet();

    // A burst right behind a read of the same line, and a read right behind the burst.
    // The first write waits for the read to pass compare, so this one is only printed.
    line = make_line(25'h2102, 26);
    read(line);
    wait_quiet();
    read(line);
    write_burst(line, 8, 1'b0);
    read(line);
    wait_quiet();

    // A burst while a fill of the line is in flight merges into the fetching buffer, but
    // the slice may not know that at acceptance, so this one is only printed.
    line = make_line(25'h2103, 27);
    read(line);
    wait_accepts(1);
    write_burst(line, 12, 1'b0);
    wait_quiet();
    read(line);
    wait_quiet();

    // Two lines alternating need two buffers, which LINE_BUFFERS 2 does not have, so
    // this burst is measured and printed but not held to one a cycle.
    line = make_line(25'h2104, 28);
    other = make_line(25'h2105, 28);
    write_accepts.delete();
    recording_writes = 1'b1;
    for (int index = 0; index < 16; index++) begin
      write(index % 2 == 0 ? line : other, index % 4 >= 2, random256(), 32'h0FF0_F00F);
    end
    while (write_accepts.size() < 16) begin
      @(negedge clk);
    end
    recording_writes = 1'b0;
    $display("cycle %0d: 16 posted writes alternating over two lines accepted over %0d cycles", cycle,
             write_accepts[15] - write_accepts[0] + 1);
    wait_quiet();
    read(line);
    read(other);
    wait_quiet();

    // Every strobe alone, on a present line and on an absent one. Each write changes one
    // byte, so none may pass for a write with no strobe set.
    line = make_line(25'h2120, 29);
    read(line);
    wait_quiet();
    for (int index = 0; index < 64; index++) begin
      write(line, index >= 32, random256(), 32'h1 << (index % 32));
    end
    wait_quiet();
    read(line);
    line = make_line(25'h2121, 29);
    for (int index = 0; index < 64; index++) begin
      write(line, index % 2 == 1, random256(), 32'h1 << (index / 2));
    end
    wait_quiet();
    read(line);
    wait_quiet();

    // Full lines written back to back, then read back. A line whose second beat is
    // accepted before its gather timer runs out is written whole and needs no memory
    // read, whichever buffer gathers it.
    write_accepts.delete();
    recording_writes = 1'b1;
    for (int set = 24; set < 28; set++) begin
      write_line(make_line(25'h2110, set));
    end
    wait_quiet();
    recording_writes = 1'b0;
    for (int index = 0; index < 4; index++) begin
      line = make_line(25'h2110, 24 + index);
      if (write_accepts[2 * index + 1] - write_accepts[2 * index] < 4 && reads_of_line.exists(line)) begin
        error($sformatf("%s, written whole with its beats %0d cycles apart, was read from memory",
                        ref_model.line_text(full_line(line)), write_accepts[2 * index + 1] - write_accepts[2 * index]));
      end
    end
    for (int set = 24; set < 28; set++) begin
      read(make_line(25'h2110, set));
    end
    wait_quiet();

    $display("cycle %0d: writes: bursts to three present lines", cycle);
    bursts_to_present_lines();
    $display("cycle %0d: writes: eight whole lines back to back", cycle);
    whole_lines_back_to_back();
    $display("cycle %0d: writes: a burst behind held buffers", cycle);
    burst_behind_held_buffers();
    $display("cycle %0d: writes: a write behind an install", cycle);
    write_behind_install();
    flush_and_read_back();
  endtask

  // ECC, poison and parity

  task automatic flip_word(int set, int word, int bit_a, int bit_b);
    string where;
    for (int half = 0; half < 2; half++) begin
      where = $sformatf("u_data_b%0d_h%0d.u_macro", word / 2, half);
      for (int way = 0; way < 4; way++) begin
        l2_fault_pkg::flip(where, 4 * set + way, 64 * (word % 2) + bit_a);
        if (bit_b >= 0) begin
          l2_fault_pkg::flip(where, 4 * set + way, 64 * (word % 2) + bit_b);
        end
      end
    end
    cycles(2);
  endtask

  // One bit of a stored data word's code: 0 to 63 in the data macro, 64 to 71 in the
  // check macro, in the row of the given way.
  task automatic flip_code_bit(int set, int way, int word, int position);
    if (position < 64) begin
      l2_fault_pkg::flip($sformatf("u_data_b%0d_h%0d.u_macro", word / 2, way / 4), 4 * set + way % 4,
                         64 * (word % 2) + position);
    end else begin
      l2_fault_pkg::flip($sformatf("u_check_h%0d.u_macro", way / 4), 4 * set + way % 4, 8 * word + position - 64);
    end
  endtask

  // Pairs of code bits with one check bit in them, which cover every syndrome that
  // differs from a column of the code in one bit. A decoder that misreads one syndrome
  // bit for one column shows only with such a pair.
  function automatic void check_pairs(int data_bits, int check_bits, ref int first[$], ref int second[$]);
    first.delete();
    second.delete();
    for (int check = 0; check < check_bits; check++) begin
      for (int position = 0; position < data_bits + check; position++) begin
        first.push_back(position);
        second.push_back(data_bits + check);
      end
    end
  endfunction

  // Each of the 540 pairs in every word of a line. A beat reports one error flag for its
  // four words, so a read carries one pair in each beat. Eight lines of one set take
  // their pairs together and are read back to back.
  task automatic double_pair_sweep(int set);
    l2_ref_set   set_model;
    logic [30:0] lines[8];
    int          ways[8];
    int          pair_first[$];
    int          pair_second[$];
    int          combination;
    int          word;
    int          pick;
    int          from_cycle;
    set_model = new();
    for (int index = 0; index < 8; index++) begin
      lines[index] = make_line(25'h2480 + index, set);
      placed_request(set_model, lines[index], 1'b0);
      ways[index] = set_model.way_of(full_line(lines[index]));
    end
    check_pairs(64, 8, pair_first, pair_second);

    for (int round = 0; round < 4 * pair_first.size() / 8; round++) begin
      for (int flips = 0; flips < 2; flips++) begin
        for (int index = 0; index < 8; index++) begin
          combination = 8 * round + index;
          for (int beat = 0; beat < 2; beat++) begin
            word = 4 * beat + combination % 4;
            pick = (combination / 4 + 270 * beat) % pair_first.size();
            flip_code_bit(set, ways[index], word, pair_first[pick]);
            flip_code_bit(set, ways[index], word, pair_second[pick]);
            if (flips == 0) begin
              ref_model.poison_word(full_line(lines[index]), word);
            end else begin
              ref_model.unpoison_word(full_line(lines[index]), word);
            end
          end
        end
        cycles(2);
        l2_fault_pkg::clear_faults();
        if (flips == 0) begin
          from_cycle = cycle;
          for (int index = 0; index < 8; index++) begin
            read(lines[index]);
          end
          wait_quiet(6);
          if (event_total(from_cycle, ERR_DATA_UNCORR, set) != 8) begin
            error($sformatf("double flips of round %0d: %0d data uncorrectable events for 8 lines", round,
                            event_total(from_cycle, ERR_DATA_UNCORR, set)));
          end
        end
      end
    end
  endtask

  // Every position of the 72-bit code in every word of a line is corrected once, eight
  // words at a time, and each such read gives one data corrected event for its way.
  // Then pairs of flips in each word are reported as uncorrectable until the word is
  // written whole.
  task automatic data_code_sweep(int set);
    l2_ref_set   set_model;
    logic [30:0] line;
    int          way;
    int          from_cycle;
    int          first;
    int          second;
    bit          unused_back;
    line_t       unused_line;
    set_model = new();
    line = make_line(25'h2400, set);
    way = set_model.access(full_line(line), 1'b0, 8'hFF, 1'b0, unused_back, unused_line);
    read(line);
    wait_quiet();

    for (int position = 0; position < 72; position++) begin
      for (int word = 0; word < 8; word++) begin
        flip_code_bit(set, way, word, (position + 9 * word) % 72);
      end
      cycles(2);
      from_cycle = cycle;
      read(line, 1'b1);
      wait_quiet();
      if (!event_seen(from_cycle, ERR_DATA_CORR, way, set) || event_seen(from_cycle, ERR_DATA_UNCORR, -1, set)) begin
        error($sformatf("single flips at code bit %0d and on: no data corrected event for way %0d of set %0d, or an uncorrectable one",
                        position, way, set));
      end
      for (int word = 0; word < 8; word++) begin
        flip_code_bit(set, way, word, (position + 9 * word) % 72);
      end
      cycles(2);
      l2_fault_pkg::clear_faults();
    end

    double_pair_sweep(set + 3);

    for (int round = 0; round < 16; round++) begin
      first = (11 * round + 3) % 72;
      second = (first + 1 + 7 * round) % 72;
      flip_code_bit(set, way, round % 8, first);
      flip_code_bit(set, way, round % 8, second);
      cycles(2);
      l2_fault_pkg::clear_faults();
      ref_model.poison_word(full_line(line), round % 8);
      from_cycle = cycle;
      read(line);
      wait_quiet();
      if (!event_seen(from_cycle, ERR_DATA_UNCORR, way, set)) begin
        error($sformatf("flips at code bits %0d and %0d of word %0d: no data uncorrectable event", first, second,
                        round % 8));
      end
      write(line, (round % 8) >= 4, random256(), 32'hFF << (8 * (round % 4)));
      read(line);
      wait_quiet();
    end
  endtask

  // Every position of the tag code, in every way, still hits and gives a tag corrected
  // event for that way, and the corrected row written back leaves no error behind. The
  // same double error in every way makes every way a miss that allocates nothing.
  task automatic tag_code_sweep(int set);
    l2_ref_set   set_model;
    logic [30:0] line;
    int          way;
    int          from_cycle;
    int          reads_before;
    int          first;
    int          second;
    int          pair_first[$];
    int          pair_second[$];
    int          pick;
    set_model = new();
    for (int index = 0; index < 8; index++) begin
      placed_request(set_model, make_line(25'h2500 + index, set), 1'b0);
    end

    for (int position = 0; position < 32; position++) begin
      for (int step = 0; step < 8; step++) begin
        way = (position + position / 8 + step) % 8;
        line = set_model.line[way][33:3];
        l2_fault_pkg::flip("u_tag.u_macro", set, 32 * way + position);
        cycles(2);
        reads_before = memory_reads;
        from_cycle = cycle;
        read(line, 1'b1);
        wait_quiet(6);
        if (memory_reads != reads_before || !event_seen(from_cycle, ERR_TAG_CORR, way, set)) begin
          error($sformatf("tag bit %0d of way %0d flipped: %0d memory reads, tag corrected event %0b", position, way,
                          memory_reads - reads_before, event_seen(from_cycle, ERR_TAG_CORR, way, set)));
        end
        if (step == 0) begin
          from_cycle = cycle;
          read(line, 1'b1);
          wait_quiet();
          if (event_seen(from_cycle, ERR_TAG_CORR, -1, set) || event_seen(from_cycle, ERR_TAG_UNCORR, -1, set)) begin
            error($sformatf("tag bit %0d of way %0d: the corrected row was not written back", position, way));
          end
        end
        l2_fault_pkg::clear_faults();
      end
    end

    // A flip in every way at once, at a different position in each: the lowest way is
    // reported as corrected and none as uncorrectable, and one corrected-tag write-back
    // mends every way.
    for (int position = 0; position < 32; position++) begin
      line = set_model.line[position % 8][33:3];
      for (int index = 0; index < 8; index++) begin
        l2_fault_pkg::flip("u_tag.u_macro", set, 32 * index + (position + 5 * index) % 32);
      end
      cycles(2);
      reads_before = memory_reads;
      from_cycle = cycle;
      read(line, 1'b1);
      wait_quiet();
      if (memory_reads != reads_before || !event_seen(from_cycle, ERR_TAG_CORR, 0, set)
          || event_seen(from_cycle, ERR_TAG_UNCORR, -1, set)) begin
        error($sformatf("tag bits %0d and on flipped in every way: %0d memory reads, corrected event %0b, uncorrectable event %0b",
                        position, memory_reads - reads_before, event_seen(from_cycle, ERR_TAG_CORR, 0, set),
                        event_seen(from_cycle, ERR_TAG_UNCORR, -1, set)));
      end
      from_cycle = cycle;
      read(set_model.line[(position + 3) % 8][33:3], 1'b1);
      wait_quiet();
      if (event_seen(from_cycle, ERR_TAG_CORR, -1, set) || event_seen(from_cycle, ERR_TAG_UNCORR, -1, set)) begin
        error($sformatf("tag bits %0d and on flipped in every way: the row was not mended", position));
      end
      l2_fault_pkg::clear_faults();
    end

    // Each way takes every pair once, eight ways to a read. The read misses and allocates
    // nothing, so once the flips are taken out every way holds its line again with no
    // error.
    fill_latency_low = 4;
    fill_latency_high = 8;
    check_pairs(25, 7, pair_first, pair_second);
    for (int index = 0; index < pair_first.size(); index++) begin
      line = set_model.line[index % 8][33:3];
      for (int twice = 0; twice < 2; twice++) begin
        for (int way_index = 0; way_index < 8; way_index++) begin
          pick = (index + 29 * way_index) % pair_first.size();
          l2_fault_pkg::flip("u_tag.u_macro", set, 32 * way_index + pair_first[pick]);
          l2_fault_pkg::flip("u_tag.u_macro", set, 32 * way_index + pair_second[pick]);
        end
        cycles(2);
        l2_fault_pkg::clear_faults();
        if (twice == 0) begin
          reads_before = memory_reads;
          from_cycle = cycle;
          read(line);
          wait_quiet(6);
          if (memory_reads != reads_before + 1 || !event_seen(from_cycle, ERR_TAG_UNCORR, 0, set)) begin
            error($sformatf("tag pairs from %0d on in every way: %0d memory reads, uncorrectable event for way 0 %0b",
                            index, memory_reads - reads_before, event_seen(from_cycle, ERR_TAG_UNCORR, 0, set)));
          end
        end
      end
      reads_before = memory_reads;
      from_cycle = cycle;
      read(line, 1'b1);
      wait_quiet(6);
      if (memory_reads != reads_before || event_seen(from_cycle, ERR_TAG_CORR, -1, set)
          || event_seen(from_cycle, ERR_TAG_UNCORR, -1, set)) begin
        error($sformatf("tag pairs from %0d on taken out: the set does not hold its lines unchanged", index));
      end
    end
    fill_latency_low = 20;
    fill_latency_high = 40;

    for (int round = 0; round < 10; round++) begin
      first = (7 * round + 2) % 32;
      second = first ^ (1 << (round % 5));
      line = set_model.line[round % 8][33:3];
      for (int index = 0; index < 8; index++) begin
        l2_fault_pkg::flip("u_tag.u_macro", set, 32 * index + (first + index) % 32);
        l2_fault_pkg::flip("u_tag.u_macro", set, 32 * index + (second + index) % 32);
      end
      cycles(2);
      reads_before = memory_reads;
      from_cycle = cycle;
      read(line);
      wait_quiet();
      if (memory_reads != reads_before + 1 || !event_seen(from_cycle, ERR_TAG_UNCORR, 0, set)) begin
        error($sformatf("tag bits %0d and %0d flipped in every way: %0d memory reads, tag uncorrectable event %0b",
                        first, second, memory_reads - reads_before, event_seen(from_cycle, ERR_TAG_UNCORR, 0, set)));
      end
      for (int index = 0; index < 8; index++) begin
        l2_fault_pkg::flip("u_tag.u_macro", set, 32 * index + (first + index) % 32);
        l2_fault_pkg::flip("u_tag.u_macro", set, 32 * index + (second + index) % 32);
      end
      cycles(2);
      l2_fault_pkg::clear_faults();
      reads_before = memory_reads;
      read(line, 1'b1);
      wait_quiet();
      if (memory_reads != reads_before) begin
        error($sformatf("tag bits %0d and %0d mended: the line missed", first, second));
      end
    end
  endtask

  // A flip of any bit of the pseudo-LRU field or its parity restarts the tree from zero at
  // the next lookup, which the next victim shows.
  task automatic lru_parity_placement(int set);
    l2_ref_set set_model;
    int        from_cycle;
    set_model = new();
    for (int index = 0; index < 8; index++) begin
      placed_request(set_model, make_line(25'h2600 + index, set), 1'b1);
    end
    for (int position = LRU_LSB; position <= LRU_PARITY; position++) begin
      placed_request(set_model, set_model.line[(3 * position + 1) % 8][33:3], 1'b0);
      placed_request(set_model, set_model.line[(5 * position + 2) % 8][33:3], 1'b1);
      from_cycle = cycle;
      l2_fault_pkg::flip("u_state.u_macro", set, position);
      cycles(2);
      placed_request(set_model, make_line(25'h2610 + position, set), 1'b1, 1'b1);
      if (!event_seen(from_cycle, ERR_LRU_PAR, -1, set)) begin
        error($sformatf("no pseudo-LRU parity event for state bit %0d of set %0d", position, set));
      end
      l2_fault_pkg::clear_faults();
    end
  endtask

  // A bad tree looked up by 100 snoops is reported once, since the first lookup writes
  // it back as zeros with good parity (design review, finding 27).
  task automatic lru_error_once(int set);
    int from_cycle;
    read(make_line(25'h2700, set));
    read(make_line(25'h2701, set));
    wait_quiet();
    l2_fault_pkg::flip("u_state.u_macro", set, LRU_LSB + 2);
    cycles(2);
    from_cycle = cycle;
    for (int index = 0; index < 100; index++) begin
      while (snoop_queue.size() > 4) begin
        @(negedge clk);
      end
      snoop(index % 4 == 0 ? make_line(25'h2700 + index % 8 / 4, set) : make_line(25'h2710 + index, set), 1'b0);
    end
    wait_quiet();
    if (event_total(from_cycle, ERR_LRU_PAR, set) != 1) begin
      error($sformatf("a bad pseudo-LRU tree in set %0d looked up by 100 snoops gave %0d LRU parity events, not one", set,
                      event_total(from_cycle, ERR_LRU_PAR, set)));
    end
  endtask

  // Read hits and snoops to a set with a double tag error and a state parity error look
  // it up once a cycle, and each lookup offers two events where the queue lets one out.
  // Every tag event must get in, and every event must come out or be counted in an
  // events-lost event. A read of another set with a double tag error in every way, in
  // the middle of the flood, must still be reported.
  localparam logic [2:0] EVENTS_LOST = 3'd7;

  task automatic event_flood(int set, int other_set);
    logic [30:0] hit_line;
    logic [30:0] other_line;
    int          from_cycle;
    int          lookups;
    int          seen;
    int          lost;
    hit_line = make_line(25'h2780, set);
    other_line = make_line(25'h2781, other_set);
    read(hit_line);
    read(other_line);
    wait_quiet();
    l2_fault_pkg::flip("u_tag.u_macro", set, 32 * 2 + 3);
    l2_fault_pkg::flip("u_tag.u_macro", set, 32 * 2 + 17);
    l2_fault_pkg::flip("u_state.u_macro", set, 3 * 5 + 1);
    for (int way = 0; way < 8; way++) begin
      l2_fault_pkg::flip("u_tag.u_macro", other_set, 32 * way + 6);
      l2_fault_pkg::flip("u_tag.u_macro", other_set, 32 * way + 21);
    end
    cycles(2);
    from_cycle = cycle;
    lookups = 0;
    for (int index = 0; index < 60; index++) begin
      read(index == 30 ? other_line : hit_line);
      snoop(make_line(25'h2740 + index, set), index % 2 == 1);
      lookups += index == 30 ? 1 : 2;
    end
    wait_quiet();
    seen = event_total(from_cycle, ERR_TAG_UNCORR, set) + event_total(from_cycle, ERR_STATE_PAR, set);
    lost = 0;
    foreach (events[index]) begin
      if (events[index].cycle >= from_cycle && events[index].kind == EVENTS_LOST) begin
        lost += 64 * int'(events[index].way) + int'(events[index].set);
      end
    end
    $display("cycle %0d: event flood: %0d lookups of set %0d, %0d of their events seen, %0d counted as lost", cycle,
             lookups, set, seen, lost);
    if (event_total(from_cycle, ERR_TAG_UNCORR, set) != lookups) begin
      error($sformatf("%0d lookups of set %0d with a double tag error gave %0d tag uncorrectable events", lookups, set,
                      event_total(from_cycle, ERR_TAG_UNCORR, set)));
    end
    if (seen > 2 * lookups || seen + lost < 2 * lookups) begin
      error($sformatf("%0d lookups offered two events each, and %0d came out and %0d were counted as lost", lookups,
                      seen, lost));
    end
    if (!event_seen(from_cycle, ERR_TAG_UNCORR, 0, other_set)) begin
      error($sformatf("no tag uncorrectable event for set %0d during the flood of events from set %0d", other_set, set));
    end
  endtask

  task automatic run_errors();
    logic [30:0] line;
    int from_cycle;
    int poison_before;

    // single-bit data error: corrected, reported
    line = make_line(25'h1100, 50);
    read(line);
    wait_quiet();
    from_cycle = cycle;
    flip_word(50, 3, 10, -1);
    read(line, 1'b1);
    wait_quiet();
    if (!event_seen(from_cycle, 2, -1, 50)) begin
      error("no data corrected event for a single-bit error in set 50");
    end

    // double error kept poisoned through partial writes and eviction
    from_cycle = cycle;
    flip_word(50, 2, 5, 40);
    ref_model.poison_word(full_line(line), 2);
    read(line);
    wait_quiet();
    if (!event_seen(from_cycle, 3, -1, 50)) begin
      error("no data uncorrectable event for a double error in set 50");
    end
    write(line, 1'b0, random256(), 32'h0000_FF00);
    wait_quiet();
    read(line);
    write(line, 1'b0, random256(), 32'h000F_0000);
    wait_quiet();
    read(line);
    wait_quiet();
    poison_before = write_back_poison_words;
    for (int index = 0; index < 8; index++) begin
      read(make_line(25'h1110 + index, 50));
    end
    wait_quiet();
    if (write_back_poison_words == poison_before) begin
      error("the poisoned word left the slice with no mem_wb_poison bit");
    end
    read(line);
    wait_quiet();

    // a poisoned word wholly overwritten is good again
    line = make_line(25'h1200, 51);
    read(line);
    wait_quiet();
    flip_word(51, 5, 0, 63);
    ref_model.poison_word(full_line(line), 5);
    read(line);
    wait_quiet();
    write(line, 1'b1, random256(), 32'h0000_FF00);
    read(line);
    wait_quiet();
    snoop(line, 1'b0);
    wait_quiet();

    // single-bit tag error: still a hit within the bound
    line = make_line(25'h1300, 52);
    read(line);
    wait_quiet();
    from_cycle = cycle;
    for (int way = 0; way < 8; way++) begin
      l2_fault_pkg::flip("u_tag.u_macro", 52, 32 * way + 4);
    end
    cycles(2);
    read(line, 1'b1);
    wait_quiet();
    read(line, 1'b1);
    wait_quiet();
    if (!event_seen(from_cycle, 0, -1, 52)) begin
      error("no tag corrected event for a single-bit tag error in set 52");
    end

    // state parity in every way of set 53: misses, no allocation, correct data
    line = make_line(25'h1400, 53);
    write_line(line);
    wait_quiet();
    snoop(line, 1'b0);
    wait_quiet();
    from_cycle = cycle;
    for (int way = 0; way < 8; way++) begin
      l2_fault_pkg::flip("u_state.u_macro", 53, 3 * way + 2);
    end
    cycles(2);
    read(line);
    wait_quiet();
    read(line);
    write(line, 1'b0, random256(), 32'h0000_0F00);
    read(line);
    wait_quiet();
    if (!event_seen(from_cycle, 4, -1, 53)) begin
      error("no state parity event for set 53");
    end

    // pseudo-LRU parity
    line = make_line(25'h1500, 54);
    read(line);
    wait_quiet();
    from_cycle = cycle;
    l2_fault_pkg::flip("u_state.u_macro", 54, 31);
    cycles(2);
    read(make_line(25'h1501, 54));
    read(line);
    wait_quiet();
    if (!event_seen(from_cycle, 6, -1, 54)) begin
      error("no pseudo-LRU parity event for set 54");
    end

    data_code_sweep(3);
    tag_code_sweep(4);
    lru_parity_placement(2);

    // range 6 is tested and reinitialized, then works again
    test_range(3'd6, 8'h00, "after planted errors");
    for (int set = 48; set < 56; set++) begin
      read(make_line(25'h1600, set));
      write(make_line(25'h1601, set), 1'b1, random256(), 32'hFFFF_0000);
    end
    wait_quiet();
    read_back_set(53, 25'h1600, 2);

    // a fill for no waiting buffer
    from_cycle = cycle;
    drop_fill_request = 1'b1;
    cycles(20);
    if (!event_seen(from_cycle, 5, 0, 0)) begin
      error("no dropped fill event for a fill to no waiting buffer");
    end

    // floods of events in range 7, which is then tested and reinitialized
    lru_error_once(60);
    event_flood(61, 62);
    test_range(3'd7, 8'h00, "after floods of events");
  endtask

  // Core reset alone in mid-traffic

  task automatic run_reset();
    make_pool(6, 12, 25'h1700);
    for (int round = 0; round < 5; round++) begin
      traffic_stop = 1'b0;
      fork
        traffic(100000, 45, 20);
      join_none
      if (round >= 3) begin
        fork
          test_range(round == 3 ? 3'd2 : 3'd5, 8'h00, "cut by reset");
        join_none
      end
      cycles(random_range(150, 700));
      core_reset(random_range(2, 20));
      while (cl_req_ready !== 1'b1) begin
        @(negedge clk);
      end
      cycles(random_range(100, 400));
      traffic_stop = 1'b1;
      wait_quiet();
      $display("cycle %0d: reset %0d done, %0d stale fill beats came after it, %0d dropped fill events", cycle,
               round + 1, stale_fill_beats_after_reset, event_count[5]);
    end

    // A reset of one edge in the middle of MARCH must leave no March result behind, so the
    // next MARCH ends in time and clean. Eight offsets make sure that some reset lands
    // while a March read is in flight.
    for (int attempt = 0; attempt < 8; attempt++) begin
      int errors_before;
      errors_before = bench_errors;
      fork
        test_range(3'd6, 8'h00, "cut by a one-edge reset");
      join_none
      while (!(command_op == CMD_MARCH && command_outstanding)) begin
        @(negedge clk);
      end
      cycles(100 + 41 * attempt);
      core_reset(1);
      while (cl_req_ready !== 1'b1 || ctl_cmd_ready !== 1'b1) begin
        @(negedge clk);
      end
      test_range(3'd6, 8'h00, "after a one-edge reset");
      if (bench_errors != errors_before) begin
        break;
      end
    end
    flush_and_read_back();
    if (stale_fill_beats_after_reset > 0 && event_count[5] == 0) begin
      error("stale fills after reset raised no dropped fill event");
    end
  endtask

  // Random traffic with the scheduler beside it

  task automatic run_random();
    fill_mode = FILL_RANDOM;
    fill_latency_low = random_range(2, 20);
    fill_latency_high = fill_latency_low + random_range(0, 60);
    ack_latency_low = random_range(2, 20);
    ack_latency_high = ack_latency_low + random_range(0, 60);
    rsp_ready_percent = random_range(50, 100);
    snp_rsp_ready_percent = random_range(50, 100);
    $display("random: fills %0d to %0d, acknowledgements %0d to %0d, ready %0d%% and %0d%%, credits %0d and %0d",
             fill_latency_low, fill_latency_high, ack_latency_low, ack_latency_high, rsp_ready_percent,
             snp_rsp_ready_percent, read_slots, write_back_slots);
    make_pool(6, 12, 25'h1800 + seed);
    traffic_stop = 1'b0;
    fork
      scheduler_traffic();
    join_none
    traffic(2500, 40, 20);
    traffic_stop = 1'b1;
    wait (!commands_running);
    wait_quiet();
    rsp_ready_percent = 100;
    snp_rsp_ready_percent = 100;
    flush_and_read_back();
  endtask

  // Reporting

  function automatic void print_state();
    $display("state: %0d requests queued, request busy %b, %0d snoops queued, snoop busy %b, reads out %0d, snoops out %0d",
             request_queue.size(), request_busy, snoop_queue.size(), snoop_busy, ref_model.reads_outstanding(),
             ref_model.snoops_outstanding());
    $display("state: %0d fills pending, %0d acknowledgements pending, credits held read %0d write-back %0d, command out %b",
             fills.size(), acks.size(), read_credits_held, write_back_credits_held, command_outstanding);
  endfunction

  function automatic void finish_run();
    int used_ids;
    used_ids = 0;
    for (int id = 0; id < 64; id++) begin
      used_ids += int'(id_returned[id] > 0);
    end
    ref_model.report();
    $display("requests %0d, snoops %0d (hit %0d, dirty %0d), memory reads %0d, write-backs %0d, IDs used %0d, test beats %0d",
             requests_accepted, snoops_accepted, snoop_hits, snoop_dirty, memory_reads, memory_write_backs, used_ids,
             test_beats);
    $display("events: tag corrected %0d, tag uncorrectable %0d, data corrected %0d, data uncorrectable %0d, state parity %0d, dropped fill %0d, LRU parity %0d",
             event_count[0], event_count[1], event_count[2], event_count[3], event_count[4], event_count[5],
             event_count[6]);
    // runs that plant no fault must raise no ECC or parity event
    if (test_name != "faults" && test_name != "errors" && ecc_events() + event_count[6] > 0) begin
      error($sformatf("%0d ECC or parity events in a run without planted faults", ecc_events() + event_count[6]));
    end
    if (hits_measured > 0) begin
      $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    end
    if (streams_measured > 0) begin
      $display("FIGURE hit_beats_per_kcycle %0.1f", worst_stream_rate);
    end
    if (write_bursts > 0) begin
      $display("FIGURE posted_writes_per_kcycle %0.1f", worst_write_rate);
    end
    if (worst_range_cycles > 0) begin
      $display("longest MARCH command %0d cycles", worst_march_cycles);
      $display("FIGURE march_range_cycles %0d", worst_range_cycles);
    end
    $display("test %s, seed %0d, %0d cycles, %0d bench errors, %0d reference mismatches", test_name, seed, cycle,
             bench_errors, ref_model.errors());
    if (bench_errors == 0 && ref_model.errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      // a failing run must also end with a non-zero exit status in every simulator
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hits";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    tracing = $value$plusargs("trace_line=%h", trace_line);
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    random_state = 32'h2545_F491 ^ seed;
    void'(random32());
    read_slots = 4;
    write_back_slots = 2;
    if (test_name == "random") begin
      read_slots = random_range(1, 6);
      write_back_slots = random_range(1, 3);
    end
    void'($value$plusargs("read_credits=%d", read_slots));
    void'($value$plusargs("write_back_credits=%d", write_back_slots));
    ref_model = new(longint'(seed) * 64'h1_0000_0001);

    rst_n = 1'b0;
    cl_req_valid = 1'b0;
    cl_req_id = '0;
    cl_req_write = 1'b0;
    cl_req_line = '0;
    cl_req_beat = 1'b0;
    cl_req_wdata = '0;
    cl_req_wstrb = '0;
    cl_rsp_ready = 1'b1;
    cl_snp_req_valid = 1'b0;
    cl_snp_req_id = '0;
    cl_snp_req_line = '0;
    cl_snp_req_inv = 1'b0;
    cl_snp_rsp_ready = 1'b1;
    mem_rd_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_id = '0;
    mem_fill_beat = 1'b0;
    mem_fill_data = '0;
    mem_wb_credit = 1'b0;
    mem_wb_ack = 1'b0;
    mem_wb_ack_id = '0;
    ctl_cmd_valid = 1'b0;
    ctl_cmd_op = '0;
    ctl_cmd_range = '0;
    ctl_cmd_way = '0;
    ctl_qmask = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    bench_errors = 0;
    last_progress = 0;
    rsp_ready_percent = 100;
    snp_rsp_ready_percent = 100;
    fill_mode = FILL_ORDERED;
    fill_latency_low = 20;
    fill_latency_high = 40;
    ack_latency_low = 10;
    ack_latency_high = 30;
    credits_enabled = 1'b0;
    worst_hit_latency = 0;
    march_quiet_limit = 0;
    drain_done_cycle = -1;
    fill_serial = 0;
    fill_driven = -1;
    test_beats = 0;
    test_beats_bad = 0;
    first_test_beat_cycle = -1;
    last_response_cycle = -1;
    write_accept_cycle = -1;
    read_accept_last = -1;
    snoop_accept_last = -1;
    recording_writes = 1'b0;
    recording_snoops = 1'b0;
    write_bursts = 0;
    script_stall = 0;
    script_bypassed = 0;
    started = 1'b1;

    // the arrays power up with noise, which the init walk must clear
    l2_fault_pkg::power_up_noise(32'(seed) ^ 32'h6C8E_9CF5);
    core_reset(8);
    first_access(make_line(25'h0AB_CDEF, 5));
    wait_quiet();

    case (test_name)
      "workload": run_workload();
      "hits":     run_hits();
      "ways":     run_ways();
      "march":    run_march();
      "faults":   run_faults();
      "races":    run_races();
      "writes":   run_writes();
      "errors":   run_errors();
      "reset":    run_reset();
      "random":   run_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    finish_run();
  end

endmodule
