// Self-checking testbench of l2_top

// We drive the cluster, snoop and AHB ports from queues and tasks, answer the
// memory side with a controller model, and hand every transfer to the reference
// model, which judges data, snoop outcomes and write-backs. Registers, resets,
// credits and port protocol are checked here.
module l2_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2_top_tb_pkg::*;

  // registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_SCHED_GAP   = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD   = 12'h010;
  localparam logic [11:0] REG_QUAR_LO     = 12'h014;
  localparam logic [11:0] REG_QUAR_HI     = 12'h018;
  localparam logic [11:0] REG_FAIL_LO     = 12'h01C;
  localparam logic [11:0] REG_FAIL_HI     = 12'h020;
  localparam logic [11:0] REG_ERR_EVENT   = 12'h024;
  localparam logic [11:0] REG_DROPPED     = 12'h028;
  localparam logic [11:0] REG_ERR_COUNT   = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h4C32_0001;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // clocks and resets
  real  clk_period_ns  = 0.938;
  real  hclk_period_ns = 2.5;
  real  hclk_shift_ns  = 0.0;
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  // cluster side
  logic         cl_req_valid;
  logic         cl_req_ready;
  logic [5:0]   cl_req_id;
  logic         cl_req_write;
  logic [39:0]  cl_req_addr;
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
  logic [33:0]  cl_snp_req_addr;
  logic         cl_snp_req_inv;
  logic         cl_snp_rsp_valid;
  logic         cl_snp_rsp_ready;
  logic [3:0]   cl_snp_rsp_id;
  logic         cl_snp_rsp_hit;
  logic         cl_snp_rsp_dirty;

  // memory side
  logic         mem_rd_valid;
  logic [5:0]   mem_rd_id;
  logic [33:0]  mem_rd_addr;
  logic         mem_rd_credit;
  logic         mem_fill_valid;
  logic [5:0]   mem_fill_id;
  logic         mem_fill_beat;
  logic [255:0] mem_fill_data;
  logic         mem_wb_valid;
  logic [5:0]   mem_wb_id;
  logic         mem_wb_beat;
  logic [33:0]  mem_wb_addr;
  logic [255:0] mem_wb_data;
  logic [3:0]   mem_wb_poison;
  logic         mem_wb_credit;
  logic         mem_wb_ack;
  logic [5:0]   mem_wb_ack_id;

  // AHB
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // scan, held off
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [191:0] scan_in   = '0;
  logic [191:0] scan_out;

  // one slave on the bus, so it sees its own ready
  assign ahb_hready = ahb_hreadyout;

  l2_top dut (.*);

  l2_top_tb_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_id      (mem_rd_id),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_credit  (mem_rd_credit),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_beat  (mem_fill_beat),
    .mem_fill_data  (mem_fill_data),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_id      (mem_wb_id),
    .mem_wb_beat    (mem_wb_beat),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_poison  (mem_wb_poison),
    .mem_wb_credit  (mem_wb_credit),
    .mem_wb_ack     (mem_wb_ack),
    .mem_wb_ack_id  (mem_wb_ack_id)
  );

  // clocks

  initial begin
    real hclk_phase_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    // hclk starts off the grid of clk, so that the two never share an edge
    hclk_phase_ns = 0.311;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          real stretch;
          stretch = hclk_shift_ns;
          hclk_shift_ns = 0.0;
          #(hclk_period_ns / 2.0 + stretch);
          hclk = ~hclk;
        end
      end
    join_none
  end

  int unsigned cycle = 0;
  longint      clk_rise_ps = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_ps = longint'($realtime * 1000.0);
  end

  // Stretches one low phase of hclk so that its next rising edge comes phase_ps after
  // a rising edge of clk, and returns on that edge. The phase is made odd in ps, and
  // both periods are even, so no later hclk edge meets a clk edge either.
  task automatic align_hclk(input int phase_ps);
    longint clk_ps;
    longint next_ps;
    longint phase;
    longint shift_ps;
    @(posedge hclk);
    next_ps = longint'($realtime * 1000.0) + longint'(hclk_period_ns * 1000.0);
    clk_ps = longint'(clk_period_ns * 1000.0);
    phase = (next_ps - clk_rise_ps) % clk_ps;
    shift_ps = ((longint'(phase_ps) % clk_ps | 64'd1) - phase + 2 * clk_ps) % clk_ps;
    #0.05;
    hclk_shift_ns = real'(shift_ps) / 1000.0;
    @(posedge hclk);
  endtask

  // request and snoop queues

  typedef struct packed {
    logic         write;
    logic [5:0]   id;
    logic [39:0]  addr;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
  } request_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [33:0] line;
    logic        inv;
  } snoop_t;

  request_t request_queue[$];
  snoop_t   snoop_queue[$];
  request_t request_shown = '0;
  snoop_t   snoop_shown = '0;
  bit       request_up = 1'b0;
  bit       snoop_up = 1'b0;
  bit       requests_paused = 1'b0;
  int unsigned rsp_ready_percent = 100;
  int unsigned snp_rsp_ready_percent = 100;

  // reads by ID
  bit          id_taken    [64] = '{default: '0};
  bit          read_open   [64] = '{default: '0};
  line_t       read_line   [64] = '{default: '0};
  int unsigned read_accept [64] = '{default: '0};
  int unsigned read_first  [64] = '{default: '0};
  int unsigned read_done   [64] = '{default: '0};
  bit          read_stream [64] = '{default: '0};
  int          next_core = 0;
  logic [5:0]  last_read_id = '0;

  // snoops by ID
  bit          snoop_taken  [16] = '{default: '0};
  bit          snoop_open   [16] = '{default: '0};
  bit          snoop_done   [16] = '{default: '0};
  bit          snoop_hit    [16] = '{default: '0};
  bit          snoop_dirty  [16] = '{default: '0};
  int unsigned snoop_accept [16] = '{default: '0};

  // counts read by the sequences
  int unsigned beats_total = 0;
  int unsigned test_beats = 0;
  int unsigned first_test_beat = 0;
  int unsigned last_test_beat = 0;
  int unsigned worst_hit_edges = 0;
  bit          stream_on = 1'b0;
  int unsigned stream_beats = 0;
  int unsigned stream_first = 0;
  int unsigned stream_last = 0;
  bit          write_stream_on = 1'b0;
  int unsigned write_stream_count = 0;
  int unsigned write_stream_first = 0;
  int unsigned write_stream_last = 0;
  bit          prodtest_window = 1'b0;
  int unsigned last_request_accept = 0;
  bit          accept_log_on = 1'b0;
  int unsigned accept_log[$];

  // addresses

  function automatic line_t line_of(int slice, int set, int tag);
    return {tag[24:0], set[5:0], slice[2:0]};
  endfunction

  function automatic logic [39:0] address_of(line_t line, bit beat);
    logic [4:0] junk;
    junk = random32();
    return {line, beat, junk};
  endfunction

  // cluster port: drivers and monitors, in one block so that their order on an edge is fixed

  bit          powered = 1'b0;
  bit          reset_applied = 1'b0;
  int unsigned reset_low_edges = 0;
  int unsigned reset_high_edges = 0;
  int unsigned ready_rise_edges = 0;
  int unsigned snoop_ready_rise_edges = 0;
  bit          ready_seen = 1'b0;
  bit          snoop_ready_seen = 1'b0;
  int          open_id = -1;
  bit          beat1_due = 1'b0;
  bit          rsp_held = 1'b0;
  logic [262:0] rsp_held_payload = '0;
  bit          snp_rsp_held = 1'b0;
  logic [5:0]  snp_rsp_held_payload = '0;

  function automatic void accept_request(request_t request);
    line_t line;
    line = request.addr[39:6];
    last_request_accept = cycle;
    if (accept_log_on) begin
      accept_log.push_back(cycle);
    end
    if (request.write) begin
      if (write_stream_on) begin
        if (write_stream_count == 0) begin
          write_stream_first = cycle;
        end
        write_stream_count++;
        write_stream_last = cycle;
      end
      model.request_write(line, request.addr[5], request.wdata, request.wstrb);
      return;
    end
    model.request_read(line, request.id);
    read_open[request.id]   = 1'b1;
    read_line[request.id]   = line;
    read_accept[request.id] = cycle;
  endfunction

  function automatic void response_beat();
    int id;
    id = cl_rsp_id;
    beats_total++;
    if (cl_rsp_test !== 1'b0) begin
      fail($sformatf("cl_rsp_test is %b on a response beat with ID %02h outside production test", cl_rsp_test, cl_rsp_id));
    end
    if (open_id >= 0 && (id != open_id || cl_rsp_beat !== 1'b1)) begin
      fail($sformatf("response beat %0d of ID %02h interleaved with the line of ID %02h", cl_rsp_beat, id, open_id));
    end
    model.response_beat(cl_rsp_id, cl_rsp_beat, cl_rsp_data, cl_rsp_error);
    if (!read_open[id]) begin
      return;
    end
    if (stream_on && read_stream[id]) begin
      if (stream_beats == 0) begin
        stream_first = cycle;
      end
      stream_beats++;
      stream_last = cycle;
    end
    if (cl_rsp_beat == 1'b0) begin
      open_id = id;
      read_first[id] = cycle;
      return;
    end
    open_id = -1;
    read_open[id] = 1'b0;
    id_taken[id] = 1'b0;
    read_done[id] = cycle;
    if (cycle - read_accept[id] > worst_hit_edges && read_stream[id]) begin
      worst_hit_edges = cycle - read_accept[id];
    end
  endfunction

  function automatic void forget_outstanding();
    for (int id = 0; id < 64; id++) begin
      if (read_open[id]) begin
        read_open[id] = 1'b0;
        id_taken[id] = 1'b0;
      end
    end
    for (int id = 0; id < 16; id++) begin
      if (snoop_open[id]) begin
        snoop_open[id] = 1'b0;
        snoop_taken[id] = 1'b0;
      end
    end
    open_id = -1;
    beat1_due = 1'b0;
  endfunction

  // A reset pulse that no clock edge samples still resets the core domain, so the edge
  // after it counts as a reset edge.
  bit reset_pulsed = 1'b0;
  bit short_reset = 1'b0;

  always @(negedge rst_n) begin
    reset_pulsed = 1'b1;
  end

  always @(posedge clk) begin
    // reset of the core domain
    short_reset = rst_n && !reset_pulsed && reset_low_edges == 1;
    if (!rst_n || reset_pulsed) begin
      reset_pulsed = 1'b0;
      reset_low_edges++;
      reset_high_edges = 0;
      ready_seen = 1'b0;
      snoop_ready_seen = 1'b0;
      reset_applied |= reset_low_edges >= 3;
    end
    else begin
      reset_low_edges = 0;
      reset_high_edges++;
      powered = 1'b1;
    end
    // From power-up the synchronizer itself is unknown until its first edge, so the check starts one edge later.
    if (reset_low_edges >= (powered ? 2 : 3)) begin
      if (cl_req_ready !== 1'b0 || cl_snp_req_ready !== 1'b0) begin
        fail($sformatf("ready high in core reset: cl_req_ready %b cl_snp_req_ready %b", cl_req_ready, cl_snp_req_ready));
      end
      if (cl_rsp_valid !== 1'b0 || cl_snp_rsp_valid !== 1'b0 || mem_rd_valid !== 1'b0 || mem_wb_valid !== 1'b0) begin
        fail($sformatf("valid high in core reset: cl_rsp %b cl_snp_rsp %b mem_rd %b mem_wb %b", cl_rsp_valid,
                       cl_snp_rsp_valid, mem_rd_valid, mem_wb_valid));
      end
    end
    if (powered && reset_low_edges == 0 && $isunknown({cl_req_ready, cl_snp_req_ready, cl_rsp_valid, cl_snp_rsp_valid,
                                                       mem_rd_valid, mem_wb_valid})) begin
      fail("a valid or ready output is unknown after reset");
    end
    if (rst_n && !ready_seen && cl_req_ready === 1'b1) begin
      ready_seen = 1'b1;
      ready_rise_edges = reset_high_edges;
    end
    if (rst_n && !snoop_ready_seen && cl_snp_req_ready === 1'b1) begin
      snoop_ready_seen = 1'b1;
      snoop_ready_rise_edges = reset_high_edges;
    end

    // Outputs mean nothing until the first reset has acted.
    if (reset_applied && reset_low_edges < 2) begin
      // requests take effect before snoops accepted on the same edge
      if (request_up && cl_req_ready === 1'b1) begin
        accept_request(request_shown);
        request_up = 1'b0;
      end
      if (snoop_up && cl_snp_req_ready === 1'b1) begin
        model.snoop_request(snoop_shown.line, snoop_shown.id, snoop_shown.inv);
        snoop_open[snoop_shown.id] = 1'b1;
        snoop_done[snoop_shown.id] = 1'b0;
        snoop_accept[snoop_shown.id] = cycle;
        snoop_up = 1'b0;
      end

      // response beats
      if (cl_rsp_valid === 1'b1 && cl_rsp_test === 1'b1) begin
        if (!prodtest_window) begin
          fail($sformatf("test beat on the response port outside production test (ID %02h)", cl_rsp_id));
        end
        if (test_beats == 0) begin
          first_test_beat = cycle;
        end
        test_beats++;
        last_test_beat = cycle;
        rsp_held = 1'b0;
      end
      else begin
        if (rsp_held && (cl_rsp_valid !== 1'b1 || {cl_rsp_id, cl_rsp_beat, cl_rsp_data} !== rsp_held_payload)) begin
          fail("response beat changed or withdrawn before it was taken");
        end
        if (beat1_due && cl_rsp_ready && cl_rsp_valid !== 1'b1 && !prodtest_window) begin
          fail($sformatf("beat 1 of ID %02h not on the cycle after beat 0 with cl_rsp_ready high", open_id));
          beat1_due = 1'b0;
        end
        if (cl_rsp_valid === 1'b1 && cl_rsp_ready) begin
          response_beat();
          beat1_due = open_id >= 0;
        end
        rsp_held = cl_rsp_valid === 1'b1 && !cl_rsp_ready;
        rsp_held_payload = {cl_rsp_id, cl_rsp_beat, cl_rsp_data};
      end

      // snoop responses
      if (snp_rsp_held && (cl_snp_rsp_valid !== 1'b1 || {cl_snp_rsp_id, cl_snp_rsp_hit, cl_snp_rsp_dirty} !== snp_rsp_held_payload)) begin
        fail("snoop response changed or withdrawn before it was taken");
      end
      if (cl_snp_rsp_valid === 1'b1 && cl_snp_rsp_ready) begin
        model.snoop_response(cl_snp_rsp_id, cl_snp_rsp_hit, cl_snp_rsp_dirty);
        if (snoop_open[cl_snp_rsp_id]) begin
          snoop_open[cl_snp_rsp_id] = 1'b0;
          snoop_taken[cl_snp_rsp_id] = 1'b0;
          snoop_done[cl_snp_rsp_id] = 1'b1;
          snoop_hit[cl_snp_rsp_id] = cl_snp_rsp_hit;
          snoop_dirty[cl_snp_rsp_id] = cl_snp_rsp_dirty;
        end
      end
      snp_rsp_held = cl_snp_rsp_valid === 1'b1 && !cl_snp_rsp_ready;
      snp_rsp_held_payload = {cl_snp_rsp_id, cl_snp_rsp_hit, cl_snp_rsp_dirty};
    end
    else begin
      rsp_held = 1'b0;
      snp_rsp_held = 1'b0;
    end

    // The model forgets the core domain once it can no longer answer.
    if (reset_low_edges == 2 || short_reset) begin
      model.core_reset();
      forget_outstanding();
    end

    // Inputs change shortly after the edge, so that no flop behind a clock gate in the
    // design can take them on the edge that set them.
    // next request
    if (!request_up && !requests_paused && request_queue.size() > 0) begin
      request_shown = request_queue.pop_front();
      request_up = 1'b1;
    end
    if (request_up) begin
      cl_req_valid <= #(DRIVE_DELAY_NS) 1'b1;
      cl_req_id    <= #(DRIVE_DELAY_NS) request_shown.id;
      cl_req_write <= #(DRIVE_DELAY_NS) request_shown.write;
      cl_req_addr  <= #(DRIVE_DELAY_NS) request_shown.addr;
      cl_req_wdata <= #(DRIVE_DELAY_NS) request_shown.wdata;
      cl_req_wstrb <= #(DRIVE_DELAY_NS) request_shown.wstrb;
    end
    else begin
      cl_req_valid <= #(DRIVE_DELAY_NS) 1'b0;
      cl_req_id    <= #(DRIVE_DELAY_NS) random32();
      cl_req_write <= #(DRIVE_DELAY_NS) random32();
      cl_req_addr  <= #(DRIVE_DELAY_NS) {random32(), random32()};
      cl_req_wdata <= #(DRIVE_DELAY_NS) random256();
      cl_req_wstrb <= #(DRIVE_DELAY_NS) random32();
    end

    // next snoop
    if (!snoop_up && snoop_queue.size() > 0) begin
      snoop_shown = snoop_queue.pop_front();
      snoop_up = 1'b1;
    end
    if (snoop_up) begin
      cl_snp_req_valid <= #(DRIVE_DELAY_NS) 1'b1;
      cl_snp_req_id    <= #(DRIVE_DELAY_NS) snoop_shown.id;
      cl_snp_req_addr  <= #(DRIVE_DELAY_NS) snoop_shown.line;
      cl_snp_req_inv   <= #(DRIVE_DELAY_NS) snoop_shown.inv;
    end
    else begin
      cl_snp_req_valid <= #(DRIVE_DELAY_NS) 1'b0;
      cl_snp_req_id    <= #(DRIVE_DELAY_NS) random32();
      cl_snp_req_addr  <= #(DRIVE_DELAY_NS) {random32(), random32()};
      cl_snp_req_inv   <= #(DRIVE_DELAY_NS) random32();
    end

    cl_rsp_ready     <= #(DRIVE_DELAY_NS) random_percent(rsp_ready_percent);
    cl_snp_rsp_ready <= #(DRIVE_DELAY_NS) random_percent(snp_rsp_ready_percent);
  end

  initial begin
    cl_req_valid     = 1'b0;
    cl_req_id        = '0;
    cl_req_write     = 1'b0;
    cl_req_addr      = '0;
    cl_req_wdata     = '0;
    cl_req_wstrb     = '0;
    cl_rsp_ready     = 1'b1;
    cl_snp_req_valid = 1'b0;
    cl_snp_req_id    = '0;
    cl_snp_req_addr  = '0;
    cl_snp_req_inv   = 1'b0;
    cl_snp_rsp_ready = 1'b1;
  end

  // cluster sequences

  task automatic take_read_id(input int core, output logic [5:0] id);
    int waited;
    waited = 0;
    forever begin
      for (int step = 0; step < 64; step++) begin
        int candidate;
        if (core >= 0) begin
          candidate = 16 * core + (step % 16);
        end
        else begin
          candidate = (16 * next_core + step) % 64;
        end
        if (!id_taken[candidate]) begin
          id_taken[candidate] = 1'b1;
          id = candidate[5:0];
          next_core = (next_core + 1) % 4;
          return;
        end
      end
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("no read ID came free for 20,000 cycles");
      end
    end
  endtask

  task automatic read_request(input line_t line, input int core = -1, input bit streamed = 1'b0);
    request_t request;
    logic [5:0] id;
    take_read_id(core, id);
    last_read_id = id;
    read_stream[id] = streamed;
    request.write = 1'b0;
    request.id    = id;
    request.addr  = address_of(line, random32());
    request.wdata = random256();
    request.wstrb = random32();
    request_queue.push_back(request);
  endtask

  function automatic void write_request(line_t line, bit beat, logic [255:0] data, logic [31:0] strobes);
    request_t request;
    request.write = 1'b1;
    request.id    = random32();
    request.addr  = address_of(line, beat);
    request.wdata = data;
    request.wstrb = strobes;
    request_queue.push_back(request);
  endfunction

  function automatic void write_full_line(line_t line, logic [511:0] data);
    write_request(line, 1'b0, data[255:0], '1);
    write_request(line, 1'b1, data[511:256], '1);
  endfunction

  task automatic snoop_request(input line_t line, input bit inv, output logic [3:0] id);
    snoop_t snoop;
    int waited;
    waited = 0;
    forever begin
      for (int candidate = 0; candidate < 16; candidate++) begin
        if (!snoop_taken[candidate]) begin
          snoop_taken[candidate] = 1'b1;
          snoop_done[candidate] = 1'b0;
          id = candidate[3:0];
          snoop.id   = id;
          snoop.line = line;
          snoop.inv  = inv;
          snoop_queue.push_back(snoop);
          return;
        end
      end
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("no snoop ID came free for 20,000 cycles");
      end
    end
  endtask

  task automatic snoop_and_wait(input line_t line, input bit inv, output bit hit, output bit dirty);
    logic [3:0] id;
    int waited;
    snoop_request(line, inv, id);
    waited = 0;
    while (!snoop_done[id] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!snoop_done[id]) begin
      fail($sformatf("snoop ID %0d of line %09h not answered in 5,000 cycles", id, line));
    end
    hit = snoop_hit[id];
    dirty = snoop_dirty[id];
  endtask

  function automatic bit port_quiet();
    for (int id = 0; id < 64; id++) begin
      if (read_open[id]) begin
        return 1'b0;
      end
    end
    for (int id = 0; id < 16; id++) begin
      if (snoop_open[id]) begin
        return 1'b0;
      end
    end
    return request_queue.size() == 0 && snoop_queue.size() == 0 && !request_up && !snoop_up && controller_busy == 0;
  endfunction

  // Waits until nothing is outstanding at any port, then a few cycles more for posted writes.
  task automatic wait_quiet(input int limit = 20000);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 24 && waited < limit) begin
      @(posedge clk);
      waited++;
      calm = port_quiet() ? calm + 1 : 0;
    end
    if (calm < 24) begin
      fail($sformatf("ports not quiet after %0d cycles: %0d requests and %0d snoops queued, controller busy %0d",
                     limit, request_queue.size(), snoop_queue.size(), controller_busy));
      foreach (u_memory.reads[index]) begin
        $display("  controller holds a read with ID %02h of line %09h, beats left %b, due at %0d (now %0d)",
                 u_memory.reads[index].id, u_memory.reads[index].line, u_memory.reads[index].left,
                 u_memory.reads[index].due, u_memory.cycle);
      end
      for (int id = 0; id < 64; id++) begin
        if (read_open[id]) begin
          $display("  read ID %02h of line %09h accepted at cycle %0d is unanswered", id, read_line[id], read_accept[id]);
        end
      end
      for (int id = 0; id < 16; id++) begin
        if (snoop_open[id]) begin
          $display("  snoop ID %0d accepted at cycle %0d is unanswered", id, snoop_accept[id]);
        end
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // AHB-Lite master

  int unsigned ahb_low_edges = 0;
  bit          ahb_error_first = 1'b0;
  event        ahb_address_taken;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
  end

  // reset state and the two-cycle ERROR response
  always @(posedge hclk) begin
    ahb_low_edges = hresetn ? 0 : ahb_low_edges + 1;
    if (ahb_low_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB port in reset with hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (hresetn && ahb_low_edges == 0) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("hreadyout or hresp unknown");
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !ahb_error_first) begin
        fail("ERROR response without its first cycle");
      end
      if (ahb_hresp === 1'b0 && ahb_error_first) begin
        fail("ERROR response cut after its first cycle");
      end
      ahb_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end
    else begin
      ahb_error_first = 1'b0;
    end
  end

  // One single transfer. The master drives on the falling edge of hclk and samples
  // 100 ps before the rising one, so that no result depends on the order in which
  // the simulator runs processes at an edge. It stops at once if hresetn falls.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit cut);
    int waited;
    bit ready;
    cut = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hwdata = random32();

    // address phase
    waited = 0;
    do begin
      #(hclk_period_ns / 2.0 - 0.1);
      ready = ahb_hready === 1'b1;
      cut = !hresetn;
      @(negedge hclk);
      waited++;
    end while (!cut && !ready && waited < 2000);
    if (!cut) begin
      -> ahb_address_taken;
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = random32();
    ahb_hwrite = random32();
    ahb_hwdata = write_data;
    if (cut) begin
      return;
    end

    // data phase
    waited = 0;
    do begin
      #(hclk_period_ns / 2.0 - 0.1);
      ready = ahb_hready === 1'b1;
      read_data = ahb_hrdata;
      error = ahb_hresp;
      cut = !hresetn;
      @(negedge hclk);
      waited++;
    end while (!cut && !ready && waited < 2000);
    ahb_hwdata = random32();
    if (cut) begin
      error = 1'b0;
      return;
    end
    if (waited >= 2000) begin
      fail($sformatf("AHB transfer to %03h not ended in 2,000 hclk cycles", address));
    end
  endtask

  // Two transfers back to back, the second address phase on the bus during the first
  // data phase, as a pipelined master drives them.
  task automatic ahb_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                          input bit second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                          output logic [31:0] first_read, output logic [31:0] second_read, output bit error);
    int waited;
    bit ready;
    error = 1'b0;
    first_read = '0;
    second_read = '0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = first_address;
    ahb_hwrite = first_write;
    ahb_hsize  = 3'd2;
    ahb_hwdata = random32();
    do begin
      #(hclk_period_ns / 2.0 - 0.1);
      ready = ahb_hready === 1'b1;
      @(negedge hclk);
    end while (!ready);
    -> ahb_address_taken;

    // first data phase, second address phase
    ahb_haddr  = second_address;
    ahb_hwrite = second_write;
    ahb_hwdata = first_data;
    waited = 0;
    do begin
      #(hclk_period_ns / 2.0 - 0.1);
      ready = ahb_hready === 1'b1;
      first_read = ahb_hrdata;
      error |= ahb_hresp === 1'b1;
      @(negedge hclk);
      waited++;
    end while (!ready && waited < 2000);

    // second data phase
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = random32();
    ahb_hwrite = random32();
    ahb_hwdata = second_data;
    do begin
      #(hclk_period_ns / 2.0 - 0.1);
      ready = ahb_hready === 1'b1;
      second_read = ahb_hrdata;
      error |= ahb_hresp === 1'b1;
      @(negedge hclk);
      waited++;
    end while (!ready && waited < 4000);
    ahb_hwdata = random32();
    if (waited >= 4000) begin
      fail($sformatf("back-to-back AHB transfers to %03h and %03h not ended in 4,000 hclk cycles", first_address,
                     second_address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    ahb_transfer(1'b0, address, 3'd2, '0, data, error, cut);
    if (error || cut) begin
      fail($sformatf("AHB read of %03h ended with error %0b, cut %0b", address, error, cut));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit cut;
    ahb_transfer(1'b1, address, 3'd2, data, ignored, error, cut);
    if (error || cut) begin
      fail($sformatf("AHB write of %03h ended with error %0b, cut %0b", address, error, cut));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // No error event, no count and no dropped fill: what a fault-free run must leave.
  task automatic expect_empty_log();
    logic [31:0] value;
    ahb_read(REG_ERR_EVENT, value);
    if (value[31]) begin
      fail($sformatf("ERR_EVENT holds %08h after fault-free traffic", value));
    end
    expect_register(REG_DROPPED, '0, 32'hFFFF);
    for (int index = 0; index < 64; index++) begin
      expect_register(REG_ERR_COUNT + 4 * index, '0, 32'hFF);
    end
  endtask

  // scheduler watch

  // Polls STATUS and times every range from the last poll before it was seen to the
  // first poll after it was gone, so each figure is an upper bound that includes
  // the lock and the drain. A range followed by the next one with no idle poll in
  // between is charged the whole interval less the configured gap.
  int unsigned worst_range_cycles = 0;
  int unsigned ranges_seen = 0;
  int          tested_slice [$];
  int          tested_range [$];
  int unsigned sched_gap = 256;
  int          status_key = -1;

  task automatic watch_ranges(input int wanted, input int limit_cycles);
    logic [31:0] status;
    int          current;
    int          key;
    int unsigned before_poll;
    int unsigned range_start;
    int unsigned poll_start;
    int unsigned length;
    bit          idle_between;
    current = -1;
    before_poll = cycle;
    idle_between = 1'b1;
    while (ranges_seen < wanted && cycle < limit_cycles) begin
      poll_start = cycle;
      ahb_read(REG_STATUS, status);
      // range in bits [6:4] above the slice in [3:1]
      key = status[0] ? int'(status[6:1]) : -1;
      status_key = key;
      if (key != current) begin
        if (current >= 0) begin
          length = cycle - range_start;
          if (key >= 0 && !idle_between && length > sched_gap) begin
            length = length - sched_gap;
          end
          if (length > worst_range_cycles) begin
            worst_range_cycles = length;
          end
          ranges_seen++;
          tested_slice.push_back(current % 8);
          tested_range.push_back(current / 8);
          $display("[%0t] range %0d of slice %0d tested, at most %0d cycles", $time, current / 8, current % 8, length);
        end
        idle_between = key < 0;
        if (key >= 0) begin
          range_start = before_poll;
        end
        current = key;
      end
      before_poll = poll_start;
    end
    if (ranges_seen < wanted) begin
      fail($sformatf("only %0d of %0d ranges seen through STATUS by cycle %0d", ranges_seen, wanted, limit_cycles));
    end
  endtask

  task automatic wait_scheduler_idle(input int limit_cycles);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    status = 32'h1;
    while (status[0] && cycle - start < limit_cycles) begin
      ahb_read(REG_STATUS, status);
      status_key = status[0] ? int'(status[6:1]) : -1;
    end
    if (status[0]) begin
      fail("scheduler still busy after it was disabled");
    end
  endtask

  // resets

  // Both domains from power-up, with a read and a snoop waiting at the ports, so
  // that both are taken in the first cycle that the cache accepts anything.
  task automatic power_up();
    logic [3:0] snoop_id;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(12);
    read_request(line_of(7, 63, 25'h1FF_FFFF));
    snoop_request(line_of(6, 1, 25'h0_0001), 1'b1, snoop_id);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge hclk);
    #(hclk_period_ns * 0.4);
    hresetn = 1'b1;
    check_first_accept();
  endtask

  task automatic check_first_accept();
    int waited;
    waited = 0;
    while ((!ready_seen || !snoop_ready_seen) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(1);
    if (!ready_seen || !snoop_ready_seen) begin
      fail("cl_req_ready or cl_snp_req_ready never rose after reset");
      return;
    end
    $display("[%0t] ready %0d and snoop ready %0d cycles after rst_n rose", $time, ready_rise_edges, snoop_ready_rise_edges);
    if (ready_rise_edges > 90 || snoop_ready_rise_edges > 90) begin
      fail($sformatf("ready rose %0d and %0d cycles after reset, beyond 2 + 80 + the spine", ready_rise_edges,
                     snoop_ready_rise_edges));
    end
    if (request_up || snoop_up) begin
      fail("the request or snoop waiting at reset was not taken on the first ready cycle");
    end
  endtask

  // case bookkeeping

  string       case_name;
  int unsigned case_errors = 0;
  int unsigned cases_passed = 0;
  int unsigned cases_failed = 0;

  function automatic int unsigned all_errors();
    return errors + model.errors();
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_errors = all_errors();
    $display("[%0t] CASE %s", $time, name);
  endfunction

  function automatic void case_end(string note = "");
    if (all_errors() == case_errors) begin
      cases_passed++;
      $display("[%0t] CASE %s PASS %s", $time, case_name, note);
    end
    else begin
      cases_failed++;
      $display("[%0t] CASE %s FAIL (%0d errors) %s", $time, case_name, all_errors() - case_errors, note);
    end
  endfunction

  function automatic void finish_bench();
    model.report();
    $display("controller: %0d reads, %0d write-backs, %0d stale fill beats, %0d credit grants",
             mem_reads, mem_write_backs, stale_fill_beats, credit_grants);
    $display("cases: %0d passed, %0d failed; errors %0d (bench %0d, model %0d)", cases_passed, cases_failed,
             all_errors(), errors, model.errors());
    if (all_errors() == 0 && cases_failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      // $fatal, so that the run's exit status reports the failure too
      $display("BENCH FAIL");
      $fatal(1, "l2_top_tb: %0d cases failed, %0d errors", cases_failed, all_errors());
    end
  endfunction

  // watchdog
  initial begin
    int limit_cycles;
    limit_cycles = 60000;
    void'($value$plusargs("limit=%d", limit_cycles));
    #(limit_cycles * clk_period_ns);
    fail($sformatf("watchdog: the run passed %0d cycles in case %s", limit_cycles, case_name));
    finish_bench();
  end

  // production test, the power virus

  task automatic run_workload();
    logic [31:0] status;
    int unsigned start;
    int unsigned span;
    int unsigned rate;
    int unsigned reads_before;
    int unsigned waiting_read;
    line_t       after[$];

    case_begin("production test in all slices at once, the power virus");
    prodtest_window = 1'b1;
    test_beats = 0;
    $display("FIGURE virus_start_ns %0d", longint'($time));
    ahb_write(REG_CTRL, 32'h2);
    for (int slice = 0; slice < 8; slice++) begin
      model.lose_slice(slice[2:0]);
    end
    start = cycle;

    // a read waits at the port until every slice has finished
    read_request(line_of(4, 17, 25'h123));
    waiting_read = last_read_id;
    status = '0;
    while (!status[8] && cycle - start < 12000) begin
      ahb_read(REG_STATUS, status);
      if (status[8] == 1'b0 && status[7] == 1'b0 && cycle - start > 200) begin
        fail($sformatf("STATUS %08h: production test neither busy nor done", status));
        break;
      end
    end
    $display("FIGURE virus_end_ns %0d", longint'($time));
    if (!status[8] || status[7]) begin
      fail($sformatf("production test not done after %0d cycles, STATUS %08h", cycle - start, status));
    end
    wait_quiet();
    prodtest_window = 1'b0;

    span = last_test_beat - first_test_beat + 1;
    rate = test_beats == 0 ? 0 : (test_beats * 1000) / span;
    $display("production test: %0d test beats over %0d cycles, %0d cycles from CTRL to the end", test_beats, span,
             cycle - start);
    $display("FIGURE test_beats_per_kcycle %0d", rate);
    if (rate < 900) begin
      fail($sformatf("the response spine carried %0d test beats per 1,000 cycles", rate));
    end
    if (read_accept[waiting_read] <= last_test_beat) begin
      fail($sformatf("a read was accepted at cycle %0d, during production test (last test beat at %0d)",
                     read_accept[waiting_read], last_test_beat));
    end
    expect_register(REG_FAIL_LO, '0);
    expect_register(REG_FAIL_HI, '0);
    expect_register(REG_QUAR_LO, '0);
    expect_register(REG_QUAR_HI, '0);
    expect_register(REG_CTRL, '0, 32'h6);
    case_end();

    // every line is Invalid afterwards, tag 0 included
    case_begin("every line misses after production test");
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 6; index++) begin
        after.push_back(line_of(slice, 11 * index + slice, index == 0 ? 0 : 25'h2000 + index));
      end
    end
    reads_before = mem_reads;
    foreach (after[index]) begin
      read_request(after[index]);
    end
    wait_quiet();
    if (mem_reads - reads_before != after.size()) begin
      fail($sformatf("%0d reads after production test went to memory, expected %0d", mem_reads - reads_before,
                     after.size()));
    end
    case_end();

    check_production_faults();
  endtask

  // Production test with planted stuck cells. In the first round every way of every
  // slice has one stuck cell in a data or check macro, spread over all banks and both
  // halves. In the second round, after a core reset, every way but one has one in its
  // tag entry or state field, and the way left out has one in the pseudo-LRU bits,
  // which mark no way. MARCH_FAIL and QUARANTINE must name exactly the ways planted.
  //
  // In the first round way s + 1 of slice s gets its cell late, in the top 32 rows, at
  // the bit of background 0. Only the read of down(r1,w0) can find it, so the case
  // also checks that both downward elements start at the last row. The first test beat
  // comes with the first read of up(r0,w1), 256 cycles into the test. March takes
  // every slot then, so up(r1,w0) passes the last row about 1,020 cycles after that
  // beat and down(r1,w0) reaches it about 1,530 cycles after it, and the cells are
  // planted in between, 1,280 cycles after the beat.
  task automatic check_production_faults();
    logic [63:0] expected;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] draw;
    int          set;
    int          row;
    int unsigned start;
    int unsigned reads_before;
    int unsigned beats_before;
    line_t       first;
    line_t       second;
    string       late_where[$];
    int          late_row[$];
    int          late_bit[$];
    bit          late_value[$];

    for (int round = 0; round < 2; round++) begin
      case_begin(round == 0 ? "production test with a stuck cell of every way in the data and check macros"
                            : "production test with stuck cells in the tag and state macros");
      if (round == 1) begin
        restart_core();
      end
      expected = '0;
      for (int slice = 0; slice < 8; slice++) begin
        for (int way = 0; way < 8; way++) begin
          set = (8 * slice + 5 * way + 3 * round) % 64;
          row = 4 * set + way % 4;
          draw = random32();
          if (round == 0 && way % 4 == slice % 4) begin
            l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_check_h%0d.u_macro", slice, way / 4), row,
                                    draw[13:8] % 64, draw[0]);
            expected[8 * slice + way] = 1'b1;
          end
          else if (round == 0 && way == (slice + 1) % 8) begin
            late_where.push_back($sformatf("u_slice%0d.u_data_b%0d_h%0d.u_macro", slice, (way + slice) % 4, way / 4));
            row = 4 * (56 + slice) + way % 4;
            late_row.push_back(row);
            late_bit.push_back(draw[14:8]);
            late_value.push_back(row[0] ^ draw[8]);
            expected[8 * slice + way] = 1'b1;
          end
          else if (round == 0) begin
            l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_data_b%0d_h%0d.u_macro", slice, (way + slice) % 4,
                                              way / 4), row, draw[14:8] % 128, draw[0]);
            expected[8 * slice + way] = 1'b1;
          end
          else if (way == (slice + 3) % 8) begin
            l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_state.u_macro", slice), set, 24 + draw[10:8] % 8, draw[0]);
          end
          else if ((way + slice) % 2 == 0) begin
            l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_tag.u_macro", slice), set, 32 * way + draw[12:8] % 32,
                                    draw[0]);
            expected[8 * slice + way] = 1'b1;
          end
          else begin
            l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_state.u_macro", slice), set, 3 * way + draw[9:8] % 3,
                                    draw[0]);
            expected[8 * slice + way] = 1'b1;
          end
        end
      end

      prodtest_window = 1'b1;
      beats_before = test_beats;
      ahb_write(REG_CTRL, 32'h2);
      for (int slice = 0; slice < 8; slice++) begin
        model.lose_slice(slice[2:0]);
      end
      start = cycle;
      status = '0;
      fork
        begin
          while (!status[8] && cycle - start < 12000) begin
            ahb_read(REG_STATUS, status);
          end
        end
        begin
          if (late_where.size() > 0) begin
            while (test_beats == beats_before && cycle - start < 12000) begin
              @(posedge clk);
            end
            wait_cycles(1280);
            foreach (late_where[index]) begin
              l2_fault_pkg::add_stuck(late_where[index], late_row[index], late_bit[index], late_value[index]);
            end
            late_where.delete();
            late_row.delete();
            late_bit.delete();
            late_value.delete();
          end
        end
      join
      if (!status[8] || status[7]) begin
        fail($sformatf("production test not done after %0d cycles, STATUS %08h", cycle - start, status));
      end
      l2_fault_pkg::clear_faults();
      wait_quiet();
      prodtest_window = 1'b0;
      ahb_read(REG_FAIL_LO, low);
      ahb_read(REG_FAIL_HI, high);
      $display("MARCH_FAIL %08h_%08h, expected %016h", high, low, expected);
      if ({high, low} !== expected) begin
        fail("MARCH_FAIL differs from the planted faults");
      end
      ahb_read(REG_QUAR_LO, low);
      ahb_read(REG_QUAR_HI, high);
      if ({high, low} !== expected) begin
        fail($sformatf("QUARANTINE %08h_%08h differs from the planted faults", high, low));
      end

      // Each slice keeps no way, or the one way without a fault: a line read twice then
      // misses twice, or hits the second time and is evicted by the next line of its set.
      first = '0;
      second = '0;
      reads_before = mem_reads;
      for (int pass = 0; pass < 4; pass++) begin
        for (int slice = 0; slice < 8; slice++) begin
          first = line_of(slice, 50 + round, 25'h0F10);
          second = line_of(slice, 50 + round, 25'h0F11);
          read_request(pass == 2 ? second : first);
        end
        wait_quiet();
      end
      if (mem_reads - reads_before != (round == 0 ? 32 : 24)) begin
        fail($sformatf("%0d of 32 reads went to memory, expected %0d", mem_reads - reads_before, round == 0 ? 32 : 24));
      end
      case_end();
    end
  endtask

  // streaming read hits and posted writes

  task automatic stream_reads(ref line_t lines[$], input int count, output int unsigned misses);
    int unsigned reads_before;
    reads_before = mem_reads;
    stream_beats = 0;
    stream_on = 1'b1;
    for (int index = 0; index < count; index++) begin
      read_request(lines[index % lines.size()], -1, 1'b1);
    end
    wait_quiet();
    stream_on = 1'b0;
    misses = mem_reads - reads_before;
  endtask

  // beats per 1,000 cycles, counting the cycles of the first and the last beat
  function automatic int unsigned stream_rate();
    return stream_beats == 0 ? 0 : (stream_beats * 1000) / (stream_last - stream_first + 1);
  endfunction

  // Bursts of posted writes to the given lines in turn, beats alternating. Bit 31 of
  // every strobe is clear, so that no line fills up and is committed inside a burst.
  task automatic stream_writes(ref line_t lines[$], input int count, input int burst, output int unsigned rate);
    logic [31:0] strobes;
    write_stream_count = 0;
    write_stream_on = 1'b1;
    for (int index = 0; index < count; index++) begin
      strobes = (random32() | 32'h0000_0001) & 32'h7FFF_FFFF;
      write_request(lines[(index / burst) % lines.size()], index[0], random256(), strobes);
    end
    while (write_stream_count < count) begin
      @(posedge clk);
    end
    write_stream_on = 1'b0;
    wait_quiet();
    rate = (write_stream_count * 1000) / (write_stream_last - write_stream_first + 1);
    $display("%0d posted writes to %0d lines accepted from cycle %0d to %0d", write_stream_count, lines.size(),
             write_stream_first, write_stream_last);
  endtask

  task automatic run_stream();
    line_t       one[$];
    line_t       two[$];
    line_t       tested[$];
    line_t       written[$];
    int unsigned misses;
    int unsigned rate;
    int unsigned worst_rate;
    int unsigned write_rate;

    case_begin("1,000 back-to-back read hits to one slice");
    for (int set = 0; set < 32; set++) begin
      one.push_back(line_of(3, 2 * set, 25'h0A00 + set));
    end
    foreach (one[index]) begin
      read_request(one[index]);
    end
    wait_quiet();
    worst_hit_edges = 0;
    stream_reads(one, 1000, misses);
    rate = stream_rate();
    worst_rate = rate;
    $display("%0d beats from cycle %0d to %0d, worst read at the top ports %0d cycles", stream_beats, stream_first,
             stream_last, worst_hit_edges);
    if (stream_beats != 2000) begin
      fail($sformatf("%0d beats counted for 1,000 reads", stream_beats));
    end
    if (misses != 0) begin
      fail($sformatf("%0d of the streamed reads went to memory", misses));
    end
    if (rate < 1000) begin
      fail($sformatf("one slice streamed %0d beats per 1,000 cycles, below one a cycle", rate));
    end
    case_end();

    case_begin("read hits streaming from two slices at once");
    for (int set = 0; set < 32; set++) begin
      two.push_back(line_of(5, 2 * set + 1, 25'h0B00 + set));
    end
    foreach (two[index]) begin
      read_request(two[index]);
    end
    wait_quiet();
    for (int set = 0; set < 32; set++) begin
      two.insert(2 * set, one[set]);
    end
    stream_reads(two, 1000, misses);
    rate = stream_rate();
    $display("two slices: %0d beats per 1,000 cycles at the port", rate);
    if (misses != 0) begin
      fail($sformatf("%0d of the streamed reads went to memory", misses));
    end
    if (rate < 1000) begin
      fail($sformatf("two slices streamed %0d beats per 1,000 cycles, below one a cycle", rate));
    end
    expect_empty_log();
    case_end();

    check_stream_across_ranges(worst_rate);
    $display("FIGURE hit_beats_per_kcycle %0d", worst_rate);

    // posted writes
    case_begin("1,000 posted writes streamed to one slice");
    written.push_back(line_of(6, 9, 25'h0E00));
    read_request(written[0]);
    wait_quiet();
    stream_writes(written, 1000, 1000, write_rate);
    $display("FIGURE posted_writes_per_kcycle %0d", write_rate);
    if (write_rate < 1000) begin
      fail($sformatf("one slice accepted %0d posted writes per 1,000 cycles, below one a cycle", write_rate));
    end
    read_request(written[0]);
    wait_quiet();
    case_end();

    // bursts of 8 to each slice in turn, so that the spine changes slice every 8 cycles
    case_begin("1,000 posted writes streamed to the four slices of one half");
    written.delete();
    for (int slice = 4; slice < 8; slice++) begin
      written.push_back(line_of(slice, 12, 25'h0E10 + slice));
      read_request(written[written.size() - 1]);
    end
    wait_quiet();
    stream_writes(written, 1000, 8, write_rate);
    $display("FIGURE half_writes_per_kcycle %0d", write_rate);
    if (write_rate < 1000) begin
      fail($sformatf("the four slices of one half accepted %0d posted writes per 1,000 cycles, below one a cycle",
                     write_rate));
    end
    foreach (written[index]) begin
      read_request(written[index]);
    end
    wait_quiet();
    expect_empty_log();
    case_end();

    check_write_bursts();
  endtask

  // Bit 31 is clear, so that no beat and no line is written whole.
  function automatic logic [31:0] partial_strobes();
    return (random32() | 32'h0000_0001) & 32'h7FFF_FFFF;
  endfunction

  function automatic int unsigned accept_span(int first, int last);
    if (last >= accept_log.size()) begin
      return 32'hFFFF_FFFF;
    end
    return accept_log[last] - accept_log[first] + 1;
  endfunction

  // With two line buffers a single one takes posted writes. The first write to a new
  // line waits for the commit of the line before it: its gather timeout of 4 cycles
  // from the last write's bytes (E+2), the read slot, the merge at E+5 and E+6, the
  // write slot and the free buffer seen after that slot's compare. That is at most 17
  // cycles from the last write's issue to the waiting write's issue, and the write
  // behind it is accepted on that edge. Every other write of a burst merges into its
  // line's buffer and is accepted one a cycle.
  localparam int BURST_SPAN = 48 + 2 * 17;

  // One whole line takes two writes, and its full commit frees the buffer for the next
  // line's first beat at most 7 cycles after that line's first beat issued.
  localparam int WHOLE_LINES_SPAN = 8 * 7 + 1;

  // Slice 5 takes a read every second cycle and slice 0 a write every second cycle, so
  // 400 alternating requests take 400 cycles. The bound leaves 10% for the spine.
  localparam int MIXED_SPAN = 440;

  task automatic check_write_bursts();
    line_t       lines[$];
    line_t       written;
    line_t       hit;
    int unsigned reads_before;
    int unsigned waits;

    case_begin("bursts of 16 partial writes to three present lines of slice 0");
    for (int index = 0; index < 3; index++) begin
      lines.push_back(line_of(0, 40 + index, 25'h0E40 + index));
      read_request(lines[index]);
    end
    wait_quiet();
    accept_log.delete();
    accept_log_on = 1'b1;
    requests_paused = 1'b1;
    for (int index = 0; index < 48; index++) begin
      write_request(lines[index / 16], index[0], random256(), partial_strobes());
    end
    requests_paused = 1'b0;
    wait_quiet();
    accept_log_on = 1'b0;
    waits = 0;
    for (int index = 1; index < accept_log.size(); index++) begin
      waits += accept_log[index] - accept_log[index - 1] > 1;
    end
    $display("48 writes accepted in %0d cycles, %0d of them after a wait", accept_span(0, 47), waits);
    if (accept_span(0, 47) > BURST_SPAN) begin
      fail($sformatf("48 partial writes to three lines took %0d cycles, more than %0d", accept_span(0, 47),
                     BURST_SPAN));
    end
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();
    case_end();

    case_begin("whole lines written to eight absent lines of slice 0");
    lines.delete();
    reads_before = mem_reads;
    accept_log.delete();
    accept_log_on = 1'b1;
    requests_paused = 1'b1;
    for (int index = 0; index < 8; index++) begin
      lines.push_back(line_of(0, 48 + index, 25'h0E48 + index));
      write_full_line(lines[index], {random256(), random256()});
    end
    requests_paused = 1'b0;
    wait_quiet();
    accept_log_on = 1'b0;
    $display("16 writes of whole lines accepted in %0d cycles, %0d lines read from memory", accept_span(0, 15),
             mem_reads - reads_before);
    if (accept_span(0, 15) > WHOLE_LINES_SPAN) begin
      fail($sformatf("16 writes of eight whole lines took %0d cycles, more than %0d", accept_span(0, 15),
                     WHOLE_LINES_SPAN));
    end
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();
    if (mem_reads != reads_before) begin
      fail($sformatf("%0d lines written whole were read from memory", mem_reads - reads_before));
    end
    case_end();

    case_begin("200 partial writes to a line of slice 0 between 200 read hits in slice 5");
    written = line_of(0, 43, 25'h0E43);
    hit = line_of(5, 43, 25'h0E44);
    read_request(written);
    read_request(hit);
    wait_quiet();
    reads_before = mem_reads;
    accept_log.delete();
    accept_log_on = 1'b1;
    for (int index = 0; index < 200; index++) begin
      write_request(written, index[0], random256(), partial_strobes());
      read_request(hit);
    end
    wait_quiet();
    accept_log_on = 1'b0;
    $display("400 requests accepted in %0d cycles", accept_span(0, 399));
    if (accept_span(0, 399) > MIXED_SPAN) begin
      fail($sformatf("400 alternating writes and read hits took %0d cycles, more than %0d", accept_span(0, 399),
                     MIXED_SPAN));
    end
    if (mem_reads != reads_before) begin
      fail($sformatf("%0d lines read from memory for hits and writes to present lines", mem_reads - reads_before));
    end
    read_request(written);
    wait_quiet();
    case_end();
  endtask

  // Short streams of read hits to slice 0, each started a cycle later after the
  // scheduler is enabled for one range, so that they meet the start of its MARCH command
  // at different reads. The drain of a clean range takes about 135 cycles and the command
  // starts about 160 cycles after the register write begins. A stream that runs through
  // the drain always meets the start in the same phase, because the drain steps take the
  // cycles between reads. The stream reads range 7, and the scheduler tests ranges 0 to 6.
  task automatic check_stream_across_ranges(inout int unsigned worst_rate);
    line_t       lines[$];
    int unsigned misses;
    int unsigned rate;

    case_begin("read hits to one slice across the start of a range under test");
    for (int set = 56; set < 64; set++) begin
      lines.push_back(line_of(0, set, 25'h0A40 + set));
      lines.push_back(line_of(0, set, 25'h0A80 + set));
    end
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();
    sched_gap = 0;
    ahb_write(REG_SCHED_GAP, 32'd0);
    for (int shift = 0; shift < 7; shift++) begin
      fork
        begin
          ahb_write(REG_CTRL, 32'h1);
          ahb_write(REG_CTRL, 32'h0);
        end
        begin
          wait_cycles(140 + shift);
          stream_reads(lines, 40, misses);
        end
      join
      wait_scheduler_idle(4000);
      rate = stream_rate();
      $display("stream %0d: %0d beats from cycle %0d to %0d, %0d beats per 1,000 cycles", shift,
               stream_beats, stream_first, stream_last, rate);
      if (rate < worst_rate) begin
        worst_rate = rate;
      end
      if (stream_beats != 80) begin
        fail($sformatf("%0d beats counted for 40 reads", stream_beats));
      end
      if (misses != 0) begin
        fail($sformatf("%0d of the streamed reads went to memory", misses));
      end
      if (rate < 1000) begin
        fail($sformatf("a stream across the start of a range under test carried %0d beats per 1,000 cycles", rate));
      end
    end
    expect_register(REG_FAIL_LO, '0);
    expect_register(REG_FAIL_HI, '0);
    expect_register(REG_QUAR_LO, '0);
    expect_register(REG_QUAR_HI, '0);
    expect_empty_log();
    case_end();
  endtask

  // scheduler ranges under streaming traffic

  task automatic run_schedule();
    line_t       lines[$];
    line_t       dirty[$];
    int unsigned acks_before[$];
    int          sets[6] = '{1, 6, 10, 13, 30, 52};
    bit          watching;
    int unsigned beats_before;
    int unsigned start;

    case_begin("ranges under test while reads stream to every slice");
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 6; index++) begin
        lines.push_back(line_of(slice, sets[index], 25'h0B10 + index));
      end
      dirty.push_back(line_of(slice, 3, 25'h0C00));
      write_full_line(dirty[dirty.size() - 1], {random256(), random256()});
      dirty.push_back(line_of(slice, 11, 25'h0C01));
      write_request(dirty[dirty.size() - 1], slice[0], random256(), 32'hF0F0_0FF0);
    end
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();

    foreach (dirty[index]) begin
      acks_before.push_back(acks_of_line(dirty[index]));
    end
    sched_gap = 100;
    ahb_write(REG_SCHED_GAP, sched_gap);
    ahb_write(REG_CTRL, 32'h1);
    watching = 1'b1;
    beats_before = beats_total;
    start = cycle;
    fork
      begin
        watch_ranges(2, cycle + 8000);
        watching = 1'b0;
      end
      begin
        int index;
        index = 0;
        while (watching) begin
          read_request(lines[index % lines.size()], -1, 1'b1);
          index++;
        end
      end
    join
    ahb_write(REG_CTRL, 32'h0);
    wait_scheduler_idle(4000);
    wait_quiet();
    $display("%0d beats per 1,000 cycles at the port while ranges were tested",
             ((beats_total - beats_before) * 1000) / (cycle - start));
    $display("FIGURE march_range_cycles %0d", worst_range_cycles);
    if (worst_range_cycles > 1000) begin
      fail($sformatf("a range took up to %0d cycles", worst_range_cycles));
    end
    expect_register(REG_FAIL_LO, '0);
    expect_register(REG_FAIL_HI, '0);
    expect_register(REG_QUAR_LO, '0);
    expect_register(REG_QUAR_HI, '0);
    expect_empty_log();

    // the drain wrote back the dirty line of every range it tested, and memory holds it
    foreach (tested_slice[index]) begin
      foreach (dirty[line]) begin
        if (dirty[line][2:0] == tested_slice[index] && dirty[line][8:6] == tested_range[index]
            && acks_of_line(dirty[line]) == acks_before[line]) begin
          fail($sformatf("dirty line %09h was not written back by the drain of its range", dirty[line]));
        end
      end
    end
    foreach (dirty[index]) begin
      read_request(dirty[index]);
    end
    wait_quiet();
    case_end();

    check_range_order();
    check_long_gap();
  endtask

  // With no gap the scheduler runs the remaining ranges of slice 0 and goes on to
  // range 0 of slice 1, and every range seen is the one after the last.
  //
  // From the first STATUS poll that shows a range of slice 1, for 500 cycles, read hits
  // take every other slot of slice 1, and snoops to sets 59 and 60, whose pseudo-LRU bits
  // fail parity so that every lookup of theirs writes the state row, take about every
  // second slot between them. The drain gets the slots left over. The first March step,
  // a write of the tag and state rows, then usually finds a snoop's state write two
  // stages ahead of it and must wait for it, or March fails every way of the slice.
  // Whether it meets one depends on where the drain ends, so ranges 0 and 1 of slice 1
  // both get the traffic.
  task automatic check_range_order();
    int          first;
    int          limit;
    int          previous;
    int          current;
    bit          slice_one;
    bit          scheduler_stopped;
    int          streamed_key;
    int unsigned start;
    int unsigned count;
    logic [3:0]  snoop_id;
    line_t       resident[$];

    case_begin("ranges in order from slice 0 into slice 1, with no gap");
    for (int index = 0; index < 6; index++) begin
      resident.push_back(line_of(1, 61 + index % 2, 25'h0BB0 + index));
      read_request(resident[index]);
    end
    wait_quiet();
    l2_fault_pkg::add_stuck("u_slice1.u_state.u_macro", 59, 24, 1'b1);
    l2_fault_pkg::add_stuck("u_slice1.u_state.u_macro", 60, 24, 1'b1);
    status_key = -1;
    sched_gap = 0;
    ahb_write(REG_SCHED_GAP, 32'd0);
    ahb_write(REG_CTRL, 32'h1);
    first = tested_slice.size();
    limit = cycle + 9000;
    slice_one = 1'b0;
    scheduler_stopped = 1'b0;
    fork
      begin
        while (!slice_one && cycle < limit) begin
          watch_ranges(ranges_seen + 1, limit);
          slice_one = tested_slice.size() > first && tested_slice[tested_slice.size() - 1] == 1;
        end
        ahb_write(REG_CTRL, 32'h0);
        wait_scheduler_idle(4000);
        scheduler_stopped = 1'b1;
      end
      begin
        streamed_key = -1;
        count = 0;
        while (!scheduler_stopped) begin
          @(posedge clk);
          if (status_key >= 0 && status_key % 8 == 1 && status_key != streamed_key) begin
            streamed_key = status_key;
            start = cycle;
            fork
              begin
                while (cycle - start < 500) begin
                  read_request(resident[count % resident.size()]);
                  while (request_queue.size() > 0) begin
                    @(posedge clk);
                  end
                end
              end
              begin
                while (cycle - start < 500) begin
                  snoop_request(line_of(1, 59 + count % 2, 25'h0BC0 + count % 32), count[1], snoop_id);
                  count++;
                  while (snoop_queue.size() > 0 || snoop_up) begin
                    @(posedge clk);
                  end
                  wait_cycles(2);
                end
              end
            join
          end
        end
      end
    join
    wait_quiet();
    l2_fault_pkg::clear_faults();
    if (!slice_one) begin
      fail("no range of slice 1 seen after the ranges of slice 0");
    end
    expect_register(REG_FAIL_LO, '0);
    expect_register(REG_FAIL_HI, '0);
    expect_register(REG_QUAR_LO, '0);
    expect_register(REG_QUAR_HI, '0);
    ahb_write(REG_CTRL, 32'h4);
    for (int index = first + 1; index < tested_slice.size(); index++) begin
      previous = 8 * tested_slice[index - 1] + tested_range[index - 1];
      current = 8 * tested_slice[index] + tested_range[index];
      if (current != (previous + 1) % 64) begin
        fail($sformatf("range %0d of slice %0d followed range %0d of slice %0d", tested_range[index],
                       tested_slice[index], tested_range[index - 1], tested_slice[index - 1]));
      end
    end
    case_end();
  endtask

  // SCHED_GAP of 65,536 is counted in the upper half alone, and no range may start
  // within 3,000 cycles of the last one.
  task automatic check_long_gap();
    logic [31:0] status;
    int unsigned gap_start;
    int unsigned wanted;

    case_begin("a gap of 65,536 cycles after a range");
    ahb_write(REG_SCHED_GAP, 32'h0001_0000);
    ahb_write(REG_CTRL, 32'h1);
    wanted = ranges_seen + 1;
    watch_ranges(wanted, cycle + 4000);
    gap_start = cycle;
    status = '0;
    while (cycle - gap_start < 3000 && !status[0]) begin
      ahb_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail($sformatf("a range started %0d cycles after the last one with SCHED_GAP at 65,536", cycle - gap_start));
    end
    expect_register(REG_CTRL, 32'h1, 32'h7);
    ahb_write(REG_CTRL, 32'h0);
    wait_scheduler_idle(4000);
    case_end();
  endtask

  // quarantine by March and by the error threshold

  // Reads the lines twice and returns how many reads of the second pass missed.
  task automatic two_passes(ref line_t lines[$], output int unsigned misses);
    int unsigned reads_before;
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();
    reads_before = mem_reads;
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();
    misses = mem_reads - reads_before;
  endtask

  function automatic int unsigned acks_of_lines(ref line_t lines[$]);
    int unsigned total;
    total = 0;
    foreach (lines[index]) begin
      total += acks_of_line(lines[index]);
    end
    return total;
  endfunction

  task automatic run_quarantine();
    line_t       probe[$];
    line_t       every_probe[$];
    line_t       set_lines[$];
    bit          resident[8];
    int unsigned misses;
    int unsigned acks_before;
    int unsigned evacuated;
    int          slice;
    logic [63:0] expected;
    logic [31:0] low;
    logic [31:0] high;

    case_begin("March failure quarantines its way through the scheduler");

    // eight dirty lines in set 40 of every slice, all resident if no second-pass read misses
    for (int index = 0; index < 8; index++) begin
      set_lines.delete();
      for (int line = 0; line < 8; line++) begin
        set_lines.push_back(line_of(index, 40, 25'h0300 + line));
      end
      two_passes(set_lines, misses);
      resident[index] = misses == 0;
      foreach (set_lines[line]) begin
        write_request(set_lines[line], line[0], random256(), 32'h00FF_F00F);
        every_probe.push_back(set_lines[line]);
      end
    end
    wait_quiet();
    acks_before = acks_of_lines(every_probe);

    // a stuck cell of way 5 in set 2 of every slice, inside range 0
    for (int index = 0; index < 8; index++) begin
      l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_data_b2_h1.u_macro", index), 4 * 2 + 1, 7 + index, 1'b1);
    end
    sched_gap = 100;
    ahb_write(REG_SCHED_GAP, sched_gap);
    ahb_write(REG_CTRL, 32'h1);
    watch_ranges(1, cycle + 6000);
    ahb_write(REG_CTRL, 32'h0);
    wait_scheduler_idle(4000);
    if (tested_slice.size() == 0) begin
      case_end();
      return;
    end

    slice = tested_slice[0];
    for (int line = 0; line < 8; line++) begin
      probe.push_back(line_of(slice, 40, 25'h0300 + line));
    end
    expected = '0;
    if (tested_range[0] == 0) begin
      expected[8 * slice + 5] = 1'b1;
    end
    else begin
      $display("the first range tested was range %0d of slice %0d, which holds no fault", tested_range[0], slice);
    end
    wait_cycles(600);
    evacuated = acks_of_lines(every_probe) - acks_before;
    ahb_read(REG_FAIL_LO, low);
    ahb_read(REG_FAIL_HI, high);
    $display("MARCH_FAIL %08h_%08h, expected %016h", high, low, expected);
    if ({high, low} !== expected) begin
      fail("MARCH_FAIL differs from the planted fault");
    end
    ahb_read(REG_QUAR_LO, low);
    ahb_read(REG_QUAR_HI, high);
    $display("QUARANTINE %08h_%08h", high, low);
    if ({high, low} !== expected) begin
      fail("QUARANTINE differs from the planted fault");
    end
    l2_fault_pkg::clear_faults();

    // the evacuation writes back the dirty line of way 5, and set 40 keeps only 7 ways
    if (expected != '0) begin
      $display("slice %0d: %0d lines of set 40 written back by the evacuation", slice, evacuated);
      if (resident[slice] && evacuated != 1) begin
        fail($sformatf("evacuation wrote back %0d dirty lines of set 40, expected the one in way 5", evacuated));
      end
      two_passes(probe, misses);
      if (misses == 0) begin
        fail("eight lines of one set stayed resident with a way quarantined");
      end
    end
    case_end();

    check_placement();
  endtask

  // way placement through the quarantine masks

  // Ways that each slice keeps in the second half of the placement case. Together they
  // make the walk skip a side with no allowed way at every level of the tree.
  localparam logic [7:0] PLACEMENT_WAYS [8] = '{8'h1E, 8'hAA, 8'h55, 8'h33, 8'hCC, 8'h69, 8'h80, 8'hF0};
  localparam int         PLACEMENT_SET = 27;

  // Steps of the placement case. Each sends one access to the set in every slice and
  // waits until the ports are quiet, so the accesses of a slice run one at a time. The
  // placement model of the reference names the line that each miss evicts, and a Dirty
  // victim must be the one line of that set written back in the step.
  task automatic placement_steps(ref l2_ref_pkg::l2_ref_set placement[8], input bit [7:0] allowed[8],
                                 input int set, input int steps, ref int unsigned next_tag[8],
                                 input bit tree_lost = 1'b0);
    line_t        line;
    line_t        expected_back[$];
    line_t        seen_back[$];
    line_t        hits[$];
    int unsigned  hit_reads[$];
    line_t        resident[$];
    bit           write_back;
    line_t        victim;
    bit           write;
    int           choice;
    int           way;

    for (int step = 0; step < steps; step++) begin
      expected_back.delete();
      hits.delete();
      hit_reads.delete();
      written_back.delete();
      for (int slice = 0; slice < 8; slice++) begin
        resident.delete();
        for (int index = 0; index < 8; index++) begin
          if (placement[slice].valid[index]) begin
            resident.push_back(placement[slice].line[index]);
          end
        end
        // fill the allowed ways first, then mix hits, rewrites and new lines
        choice = resident.size() < $countones(allowed[slice]) || tree_lost ? 99 : random_range(0, 99);
        if (choice < 50) begin
          line = resident[random_range(0, resident.size() - 1)];
          write = choice >= 35;
        end
        else begin
          line = line_of(slice, set, next_tag[slice]);
          next_tag[slice]++;
          write = choice >= 65;
        end
        way = placement[slice].access(line, write, allowed[slice], tree_lost, write_back, victim);
        if (way < 0 || !allowed[slice][way]) begin
          fail($sformatf("placement model put line %09h in way %0d outside the allowed ways %02h", line, way,
                         allowed[slice]));
        end
        if (write_back) begin
          expected_back.push_back(victim);
        end
        if (choice < 35) begin
          hits.push_back(line);
          hit_reads.push_back(reads_of_line(line));
        end
        if (write) begin
          write_full_line(line, {random256(), random256()});
        end
        else begin
          read_request(line);
        end
      end
      wait_quiet();

      foreach (written_back[index]) begin
        if (written_back[index][8:3] == set) begin
          seen_back.push_back(written_back[index]);
        end
      end
      foreach (expected_back[index]) begin
        int found[$];
        found = seen_back.find_first_index(item) with (item == expected_back[index]);
        if (found.size() == 0) begin
          fail($sformatf("step %0d: the victim %09h of slice %0d (ways allowed %02h) was not written back", step,
                         expected_back[index], expected_back[index][2:0], allowed[expected_back[index][2:0]]));
        end
        else begin
          seen_back.delete(found[0]);
        end
      end
      foreach (seen_back[index]) begin
        fail($sformatf("step %0d: line %09h of slice %0d was written back, which the placement model keeps", step,
                       seen_back[index], seen_back[index][2:0]));
      end
      seen_back.delete();
      foreach (hits[index]) begin
        if (reads_of_line(hits[index]) != hit_reads[index]) begin
          fail($sformatf("step %0d: a read of line %09h, which the placement model keeps, went to memory", step,
                         hits[index]));
        end
      end
    end
  endtask

  // The first half runs with every way allowed, except a way that March quarantined
  // before. The second half quarantines the ways that PLACEMENT_WAYS leaves out, and
  // their evacuation must write back exactly the Dirty lines that the model holds there.
  task automatic check_placement();
    l2_ref_pkg::l2_ref_set placement[8];
    logic [63:0]  quarantined;
    logic [63:0]  requested;
    logic [31:0]  low;
    logic [31:0]  high;
    bit [7:0]     allowed[8];
    int unsigned  next_tag[8];
    line_t        expected_back[$];
    int unsigned  reads_before;
    int unsigned  start;
    bit           write_back;
    line_t        victim;

    case_begin("pseudo-LRU placement in one set of every slice");
    ahb_read(REG_QUAR_LO, low);
    ahb_read(REG_QUAR_HI, high);
    quarantined = {high, low};
    for (int slice = 0; slice < 8; slice++) begin
      placement[slice] = new();
      allowed[slice] = ~quarantined[8 * slice +: 8];
      next_tag[slice] = 25'h0D00;
    end
    placement_steps(placement, allowed, PLACEMENT_SET, 24, next_tag);
    case_end();

    // A flipped tree bit fails the parity of set 27 in every slice. The next miss then
    // takes its victim from a tree of zeros, and its install builds the new tree from
    // zeros. Every line that the model keeps must still hit afterwards.
    case_begin("pseudo-LRU placement after the tree of one set fails parity");
    for (int slice = 0; slice < 8; slice++) begin
      l2_fault_pkg::flip($sformatf("u_slice%0d.u_state.u_macro", slice), PLACEMENT_SET, 24 + slice % 7);
    end
    placement_steps(placement, allowed, PLACEMENT_SET, 1, next_tag, 1'b1);
    placement_steps(placement, allowed, PLACEMENT_SET, 8, next_tag);
    reads_before = mem_reads;
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 8; index++) begin
        if (placement[slice].valid[index]) begin
          void'(placement[slice].access(placement[slice].line[index], 1'b0, allowed[slice], 1'b0, write_back, victim));
          read_request(placement[slice].line[index]);
        end
      end
    end
    wait_quiet();
    if (mem_reads != reads_before) begin
      fail($sformatf("%0d reads of lines that the placement model keeps went to memory", mem_reads - reads_before));
    end
    case_end();

    case_begin("evacuation and placement with a quarantine mask of its own in every slice");
    requested = '0;
    for (int slice = 0; slice < 8; slice++) begin
      requested[8 * slice +: 8] = ~PLACEMENT_WAYS[slice];
    end
    written_back.delete();
    ahb_write(REG_QUAR_LO, requested[31:0]);
    ahb_write(REG_QUAR_HI, requested[63:32]);
    quarantined |= requested;
    expect_register(REG_QUAR_LO, quarantined[31:0]);
    expect_register(REG_QUAR_HI, quarantined[63:32]);

    // Dirty lines of set 27 in the ways just quarantined leave through the evacuation
    for (int slice = 0; slice < 8; slice++) begin
      allowed[slice] = ~quarantined[8 * slice +: 8];
      for (int way = 0; way < 8; way++) begin
        if (!allowed[slice][way] && placement[slice].valid[way]) begin
          if (placement[slice].dirty[way]) begin
            expected_back.push_back(placement[slice].line[way]);
          end
          placement[slice].drop(placement[slice].line[way]);
        end
      end
    end
    start = cycle;
    while (cycle - start < 12000 && expected_back.size() > 0) begin
      @(posedge clk);
      while (written_back.size() > 0) begin
        int found[$];
        found = expected_back.find_first_index(item) with (item == written_back[0]);
        if (found.size() > 0) begin
          expected_back.delete(found[0]);
        end
        else if (written_back[0][8:3] == PLACEMENT_SET) begin
          fail($sformatf("evacuation wrote back line %09h of slice %0d, which the placement model keeps in an allowed way",
                         written_back[0], written_back[0][2:0]));
        end
        void'(written_back.pop_front());
      end
    end
    $display("evacuation of set %0d done %0d cycles after the quarantine", PLACEMENT_SET, cycle - start);
    foreach (expected_back[index]) begin
      fail($sformatf("Dirty line %09h of slice %0d, in a quarantined way, was not written back by its evacuation",
                     expected_back[index], expected_back[index][2:0]));
    end
    wait_quiet();
    placement_steps(placement, allowed, PLACEMENT_SET, 24, next_tag);

    // every line that the model keeps is still there
    reads_before = mem_reads;
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 8; index++) begin
        if (placement[slice].valid[index]) begin
          read_request(placement[slice].line[index]);
        end
      end
    end
    wait_quiet();
    if (mem_reads != reads_before) begin
      fail($sformatf("%0d reads of lines that the placement model keeps went to memory", mem_reads - reads_before));
    end
    case_end();
  endtask

  task automatic run_threshold();
    line_t        lines[$];
    logic [511:0] data;
    int unsigned  misses;
    int unsigned  acks_before;
    int unsigned  evacuated;
    int unsigned  events;
    logic [31:0]  value;
    logic [31:0]  count;
    line_t        poisoned;

    case_begin("corrected errors reach the threshold and quarantine their way");
    ahb_write(REG_THRESHOLD, 32'd3);
    expect_register(REG_THRESHOLD, 32'd3);

    // eight dirty lines of set 30 in slice 2, each with bit 0 clear
    for (int line = 0; line < 8; line++) begin
      lines.push_back(line_of(2, 30, 25'h0400 + line));
      data = {random256(), random256()};
      data[0] = 1'b0;
      write_full_line(lines[line], data);
    end
    wait_quiet();
    two_passes(lines, misses);
    acks_before = acks_of_lines(lines);

    // bit 0 of way 2 (row {set, 2'b10} of the half-0 bank-0 macro) reads 1
    l2_fault_pkg::add_stuck("u_slice2.u_data_b0_h0.u_macro", 4 * 30 + 2, 0, 1'b1);
    for (int pass = 0; pass < 4; pass++) begin
      foreach (lines[line]) begin
        read_request(lines[line]);
      end
      wait_quiet();
    end
    wait_cycles(600);
    evacuated = acks_of_lines(lines) - acks_before;

    ahb_read(REG_ERR_COUNT + 4 * 18, count);
    $display("ERR_COUNT of slice 2 way 2: %0d; %0d lines of set 30 written back", count[7:0], evacuated);
    if (count[7:0] < 3) begin
      fail($sformatf("ERR_COUNT of slice 2 way 2 is %0d, below the threshold of 3", count[7:0]));
    end
    for (int way = 0; way < 8; way++) begin
      if (way != 2) begin
        expect_register(REG_ERR_COUNT + 4 * (16 + way), '0, 32'hFF);
      end
    end
    expect_register(REG_QUAR_LO, 32'h1 << 18);
    expect_register(REG_QUAR_HI, '0);
    expect_register(REG_FAIL_LO, '0);

    // the event queue holds data-corrected events of that way and set
    events = 0;
    value = 32'h8000_0000;
    while (value[31] && events < 40) begin
      ahb_read(REG_ERR_EVENT, value);
      if (value[31]) begin
        events++;
        if (value[18:16] != 3'd2 || value[14:12] != 3'd2 || value[10:8] != 3'd2 || value[5:0] != 6'd30) begin
          fail($sformatf("ERR_EVENT %08h, expected kind 2, slice 2, way 2, set 30", value));
        end
      end
    end
    $display("%0d events read from ERR_EVENT", events);
    if (events < 3) begin
      fail($sformatf("only %0d events logged", events));
    end
    if (misses == 0 && evacuated != 1) begin
      fail($sformatf("evacuation wrote back %0d dirty lines of set 30, expected the one in way 2", evacuated));
    end
    l2_fault_pkg::clear_faults();
    two_passes(lines, misses);
    if (misses == 0) begin
      fail("eight lines of one set stayed resident with a way quarantined");
    end
    case_end();

    case_begin("an uncorrectable word through the response and write-back spines, threshold off");
    ahb_write(REG_THRESHOLD, 32'd0);
    poisoned = line_of(3, 44, 25'h0490);
    data = {random256(), random256()};
    data[65:64] = 2'b00;
    write_full_line(poisoned, data);
    wait_quiet();

    // bits 0 and 1 of word 1 read 1 in every way of set 44
    for (int way = 0; way < 8; way++) begin
      for (int index = 64; index < 66; index++) begin
        l2_fault_pkg::add_stuck($sformatf("u_slice3.u_data_b0_h%0d.u_macro", way / 4), 4 * 44 + way % 4, index, 1'b1);
      end
    end
    model.poison_word(poisoned, 1);
    for (int pass = 0; pass < 4; pass++) begin
      read_request(poisoned);
      wait_quiet();
    end
    expect_snoop(poisoned, 1'b0, 1'b1, 1'b1, "Dirty line with a bad word, clean");
    ahb_read(REG_ERR_EVENT, value);
    if (!value[31] || value[18:16] != 3'd3 || value[14:12] != 3'd3 || value[5:0] != 6'd44) begin
      fail($sformatf("ERR_EVENT %08h, expected data uncorrectable in slice 3 set 44", value));
    end
    expect_register(REG_QUAR_LO, 32'h1 << 18);
    expect_register(REG_QUAR_HI, '0);
    l2_fault_pkg::clear_faults();
    expect_snoop(poisoned, 1'b1, 1'b1, 1'b0, "cleaned line, invalidate");
    read_request(poisoned);
    wait_quiet();
    case_end();

    case_begin("clearing the error log and setting quarantine bits by hand");
    ahb_write(REG_CTRL, 32'h4);
    expect_register(REG_ERR_COUNT + 4 * 18, '0, 32'hFF);
    expect_register(REG_ERR_EVENT, '0, 32'h8000_0000);
    expect_register(REG_CTRL, '0, 32'h6);
    ahb_write(REG_QUAR_HI, 32'h1 << 19);
    ahb_write(REG_QUAR_LO, 32'h0);
    expect_register(REG_QUAR_HI, 32'h1 << 19);
    expect_register(REG_QUAR_LO, 32'h1 << 18);
    lines.delete();
    for (int line = 0; line < 8; line++) begin
      lines.push_back(line_of(6, 45, 25'h0480 + line));
    end
    two_passes(lines, misses);
    if (misses == 0) begin
      fail("eight lines of one set stayed resident in slice 6 with way 3 quarantined by hand");
    end
    case_end();

    check_every_syndrome();
    check_poison_every_slice();
    check_threshold_every_way();
  endtask

  // one stored bit of a line's code word: positions 0 to 63 are data, 64 to 71 check bits
  function automatic void flip_data_code(int slice, int way, int set, int word, int position);
    int line_bit;
    if (position < 64) begin
      line_bit = 64 * word + position;
      l2_fault_pkg::flip($sformatf("u_slice%0d.u_data_b%0d_h%0d.u_macro", slice, line_bit / 128, way / 4),
                         4 * set + way % 4, line_bit % 128);
    end
    else begin
      l2_fault_pkg::flip($sformatf("u_slice%0d.u_check_h%0d.u_macro", slice, way / 4), 4 * set + way % 4,
                         8 * word + position - 64);
    end
  endfunction

  // A flipped bit at every position of every 64-bit word and every tag code word, in
  // every way of every slice. Each data round flips one position in all eight words of
  // every line, reads the lines back corrected and flips the bits back. Each tag round
  // flips one position in all eight tag entries of the set, one read corrects and
  // rewrites the row, and the lines must still hit at the end.
  task automatic check_every_syndrome();
    l2_ref_pkg::l2_ref_set placement[8];
    line_t        lines[8][8];
    int           ways[8][8];
    bit           write_back;
    line_t        victim;
    int unsigned  reads_before;
    logic [31:0]  events[$];

    case_begin("a single flipped bit at every position of the data and tag code words");
    restart_core();
    ahb_write(REG_THRESHOLD, 32'd0);
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (index == 0) begin
          placement[slice] = new();
        end
        lines[slice][index] = line_of(slice, 38, 25'h0E40 + index);
        ways[slice][index] = placement[slice].access(lines[slice][index], 1'b1, 8'hFF, 1'b0, write_back, victim);
        write_full_line(lines[slice][index], {random256(), random256()});
      end
      wait_quiet();
    end

    // data words, nine positions a round
    reads_before = mem_reads;
    for (int round = 0; round < 9; round++) begin
      for (int undo = 0; undo < 2; undo++) begin
        for (int slice = 0; slice < 8; slice++) begin
          for (int index = 0; index < 8; index++) begin
            for (int word = 0; word < 8; word++) begin
              flip_data_code(slice, ways[slice][index], 38, word, 9 * index + round);
            end
          end
        end
        wait_cycles(2);
        l2_fault_pkg::clear_faults();
        if (undo == 0) begin
          for (int index = 0; index < 8; index++) begin
            for (int slice = 0; slice < 8; slice++) begin
              read_request(lines[slice][index]);
            end
          end
          wait_quiet();
        end
      end
    end

    // tag code words, one position a round in all ways
    for (int position = 0; position < 32; position++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int way = 0; way < 8; way++) begin
          l2_fault_pkg::flip($sformatf("u_slice%0d.u_tag.u_macro", slice), 38, 32 * way + position);
        end
      end
      wait_cycles(2);
      l2_fault_pkg::clear_faults();
      for (int slice = 0; slice < 8; slice++) begin
        read_request(lines[slice][position % 8]);
      end
      wait_quiet();
    end
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        read_request(lines[slice][index]);
      end
    end
    wait_quiet();
    if (mem_reads != reads_before) begin
      fail($sformatf("%0d reads of set 38 missed after single flipped bits", mem_reads - reads_before));
    end
    drain_events(events);
    foreach (events[index]) begin
      if (events[index][18:16] != 3'd0 && events[index][18:16] != 3'd2) begin
        fail($sformatf("ERR_EVENT %08h after single flipped bits, expected corrected errors only", events[index]));
      end
    end
    case_end();
  endtask

  // An uncorrectable word in each beat of one Dirty line of every slice, read with the
  // error bit, kept poisoned by a partial write to another word of the line, which the
  // fill buffer merges over the array's copy, and written back with its poison marks by
  // a snoop. A second Dirty line with no fault is then written back with none.
  task automatic check_poison_every_slice();
    line_t        bad[8];
    line_t        good[8];
    logic [511:0] data;
    logic [3:0]   snoop_id;
    int           words[2];

    case_begin("uncorrectable words in both beats in every slice, through reads and write-backs");
    for (int slice = 0; slice < 8; slice++) begin
      bad[slice] = line_of(slice, 46, 25'h0E80);
      good[slice] = line_of(slice, 47, 25'h0E81);
      data = {random256(), random256()};
      words = '{slice % 4, 4 + (slice + 1) % 4};
      foreach (words[index]) begin
        data[64 * words[index] +: 2] = 2'b00;
      end
      write_full_line(bad[slice], data);
      write_full_line(good[slice], {random256(), random256()});
    end
    wait_quiet();

    // bits 0 and 1 of both words read 1 in every way of set 46
    for (int slice = 0; slice < 8; slice++) begin
      words = '{slice % 4, 4 + (slice + 1) % 4};
      foreach (words[index]) begin
        for (int way = 0; way < 8; way++) begin
          for (int position = 0; position < 2; position++) begin
            l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_data_b%0d_h%0d.u_macro", slice, words[index] / 2, way / 4),
                                    4 * 46 + way % 4, 64 * (words[index] % 2) + position, 1'b1);
          end
        end
        model.poison_word(bad[slice], words[index]);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      read_request(bad[slice]);
    end
    wait_quiet();
    for (int slice = 0; slice < 8; slice++) begin
      write_request(bad[slice], 1'b0, random256(), 32'h0000_000F << (8 * ((slice + 2) % 4)));
      read_request(bad[slice]);
    end
    wait_quiet();
    for (int slice = 0; slice < 8; slice++) begin
      snoop_request(bad[slice], 1'b0, snoop_id);
    end
    wait_quiet();
    l2_fault_pkg::clear_faults();
    for (int slice = 0; slice < 8; slice++) begin
      snoop_request(good[slice], 1'b0, snoop_id);
    end
    wait_quiet();
    for (int slice = 0; slice < 8; slice++) begin
      read_request(bad[slice]);
      read_request(good[slice]);
    end
    wait_quiet();
    case_end();
  endtask

  // A core reset between cases with the ports quiet, so that the next case starts from
  // an empty cache and an empty quarantine table.
  task automatic restart_core();
    wait_quiet();
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(20);
    #(clk_period_ns * 0.29);
    rst_n = 1'b1;
    check_first_accept();
    wait_quiet();
  endtask

  // Reads every logged event and returns them oldest first.
  task automatic drain_events(ref logic [31:0] events[$]);
    logic [31:0] value;
    events.delete();
    value = 32'h8000_0000;
    while (value[31] && events.size() < 20) begin
      ahb_read(REG_ERR_EVENT, value);
      if (value[31]) begin
        events.push_back(value);
      end
    end
  endtask

  // One clean line in every way of set 36 of every slice, with bit 0 of each way's row
  // stuck at 1, so that every hit is one corrected error of a known way. With a
  // threshold of 2, the first pass of hits must leave the table empty and the second
  // must quarantine all 64 ways. Each pass of 64 events also overruns the event queue.
  task automatic check_threshold_every_way();
    l2_ref_pkg::l2_ref_set placement[8];
    line_t        lines[8][8];
    logic [31:0]  events[$];
    logic [31:0]  value;
    bit           write_back;
    line_t        victim;
    int           way;
    int unsigned  tag;
    int unsigned  reads_before;
    int unsigned  misses;
    bit [63:0]    last_ways;

    case_begin("every way of every slice reaches the error threshold");
    restart_core();
    expect_register(REG_QUAR_LO, '0);
    expect_register(REG_QUAR_HI, '0);
    expect_register(REG_THRESHOLD, 32'd16, 32'hFF);
    expect_register(REG_ERR_COUNT + 4 * 18, '0, 32'hFF);
    ahb_write(REG_THRESHOLD, 32'd2);

    // lines whose bit 0 is 0 in memory, so that the stuck bit flips it
    for (int slice = 0; slice < 8; slice++) begin
      placement[slice] = new();
      tag = 25'h0E00;
      for (int index = 0; index < 8; index++) begin
        while (model.memory_line(line_of(slice, 36, tag))[0] != 1'b0) begin
          tag++;
        end
        lines[slice][index] = line_of(slice, 36, tag);
        tag++;
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      for (int row = 0; row < 8; row++) begin
        l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_data_b0_h%0d.u_macro", slice, row / 4), 4 * 36 + row % 4, 0,
                                1'b1);
      end
    end

    // misses fill the eight ways
    reads_before = mem_reads;
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        void'(placement[slice].access(lines[slice][index], 1'b0, 8'hFF, 1'b0, write_back, victim));
        read_request(lines[slice][index]);
      end
      wait_quiet();
    end
    if (mem_reads - reads_before != 64) begin
      fail($sformatf("%0d of 64 reads that fill set 36 went to memory", mem_reads - reads_before));
    end

    // a pass of hits: one corrected error in each way
    for (int pass = 1; pass <= 2; pass++) begin
      reads_before = mem_reads;
      for (int index = 0; index < 8; index++) begin
        for (int slice = 0; slice < 8; slice++) begin
          read_request(lines[slice][index]);
        end
        wait_quiet();
      end
      if (mem_reads != reads_before) begin
        fail($sformatf("pass %0d: %0d hits in set 36 went to memory", pass, mem_reads - reads_before));
      end
      for (int index = 0; index < 64; index++) begin
        ahb_read(REG_ERR_COUNT + 4 * index, value);
        if (value[7:0] != 8'(pass)) begin
          fail($sformatf("pass %0d: ERR_COUNT of slice %0d way %0d is %0d", pass, index / 8, index % 8, value[7:0]));
        end
      end
      ahb_read(REG_QUAR_LO, value);
      if (value != (pass == 1 ? 32'h0 : 32'hFFFF_FFFF)) begin
        fail($sformatf("pass %0d: QUARANTINE_LO %08h with the threshold at 2", pass, value));
      end
      ahb_read(REG_QUAR_HI, value);
      if (value != (pass == 1 ? 32'h0 : 32'hFFFF_FFFF)) begin
        fail($sformatf("pass %0d: QUARANTINE_HI %08h with the threshold at 2", pass, value));
      end

      // the queue keeps the last eight events, those of the last line of every slice
      last_ways = '0;
      for (int slice = 0; slice < 8; slice++) begin
        last_ways[8 * slice + placement[slice].way_of(lines[slice][7])] = 1'b1;
      end
      drain_events(events);
      if (events.size() != 8) begin
        fail($sformatf("pass %0d: %0d events in the queue after 64, expected 8", pass, events.size()));
      end
      foreach (events[index]) begin
        value = events[index];
        if (value[18:16] != 3'd2 || value[5:0] != 6'd36 || !last_ways[8 * value[14:12] + value[10:8]]) begin
          fail($sformatf("pass %0d: ERR_EVENT %08h, expected a corrected error in set 36 of the way that holds the last line of its slice", pass, value));
        end
        last_ways[8 * value[14:12] + value[10:8]] = 1'b0;
      end
    end
    expect_register(REG_FAIL_LO, '0);
    expect_register(REG_FAIL_HI, '0);
    l2_fault_pkg::clear_faults();

    // with every way quarantined nothing is allocated, so a line misses twice
    misses = 0;
    for (int pass = 0; pass < 2; pass++) begin
      reads_before = mem_reads;
      for (int slice = 0; slice < 8; slice++) begin
        read_request(line_of(slice, 37, 25'h0F00));
      end
      wait_quiet();
      misses += mem_reads - reads_before;
    end
    if (misses != 16) begin
      fail($sformatf("%0d of 16 reads of a line in each slice missed with all 64 ways quarantined", misses));
    end

    // a partial write is merged over the fetched line and written back whole
    written_back.delete();
    for (int slice = 0; slice < 8; slice++) begin
      write_request(line_of(slice, 37, 25'h0F01), slice[0], random256(), 32'h0F0F_00FF);
    end
    wait_quiet();
    for (int slice = 0; slice < 8; slice++) begin
      int found[$];
      found = written_back.find_first_index(item) with (item == line_of(slice, 37, 25'h0F01));
      if (found.size() == 0) begin
        fail($sformatf("a partial write to slice %0d with every way quarantined was not written back", slice));
      end
      read_request(line_of(slice, 37, 25'h0F01));
    end
    wait_quiet();
    case_end();
  endtask

  // resets of one domain alone

  task automatic run_core_reset();
    line_t        kept;
    line_t        first;
    line_t        second;
    line_t        after;
    line_t        lost;
    logic [3:0]   snoop_id;
    logic [31:0]  value;
    bit           error;
    bit           cut;
    int unsigned  reads_before;
    int unsigned  write_backs_before;
    int unsigned  reset_start;
    int unsigned  events;
    int unsigned  waited;

    case_begin("core reset alone with reads outstanding at the controller");
    kept = line_of(5, 9, 25'h0050);
    write_full_line(kept, {random256(), random256()});
    wait_quiet();

    // traffic that crosses the reset: two fills, a write-back, a posted write
    fill_latency_min = 60;
    fill_latency_max = 60;
    reads_before = mem_reads;
    read_request(line_of(3, 3, 25'h0010), 1);
    while (mem_reads == reads_before) begin
      @(posedge clk);
    end
    fill_latency_min = 300;
    fill_latency_max = 310;
    ack_latency_min = 250;
    ack_latency_max = 260;
    reads_before = mem_reads;
    write_backs_before = mem_write_backs;
    first = line_of(2, 3, 25'h0011);
    second = line_of(2, 4, 25'h0012);
    read_request(first, 0);
    read_request(second, 0);
    snoop_request(kept, 1'b0, snoop_id);
    lost = line_of(1, 7, 25'h0013);
    write_request(lost, 1'b0, random256(), '1);
    waited = 0;
    while ((mem_reads - reads_before < 2 || mem_write_backs == write_backs_before || request_up || snoop_up
            || request_queue.size() > 0) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail("the reads, the write and the write-back were not all taken before the reset");
    end
    wait_cycles(4);
    fill_latency_min = 10;
    fill_latency_max = 40;
    ack_latency_min = 6;
    ack_latency_max = 30;

    // the reset arrives while an AHB read is pending in the crossing
    fork
      begin
        ahb_transfer(1'b0, REG_ID, 3'd2, '0, value, error, cut);
      end
      begin
        @(ahb_address_taken);
        rst_n = 1'b0;
        reset_start = cycle;
      end
    join
    if (!error || value !== '0) begin
      fail($sformatf("AHB read pending in the crossing at core reset ended with error %0b and data %08h", error, value));
    end

    // registers answer ERROR while the core domain is in reset
    ahb_transfer(1'b1, REG_SCHED_GAP, 3'd2, 32'd5, value, error, cut);
    if (!error) begin
      fail("AHB write during core reset ended OKAY");
    end
    ahb_transfer(1'b0, REG_ID, 3'd2, '0, value, error, cut);
    if (!error || value !== '0) begin
      fail($sformatf("AHB read during core reset ended with error %0b and data %08h", error, value));
    end
    while (cycle - reset_start < 40) begin
      @(posedge clk);
    end

    // a miss to the same slice and a snoop wait at the ports for the first cycle after reset
    after = line_of(2, 3, 25'h0021);
    read_request(after, 0);
    snoop_request(line_of(2, 5, 25'h0022), 1'b1, snoop_id);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    check_first_accept();

    // the first AHB transfer may still meet the reset, a later one may not
    ahb_transfer(1'b0, REG_ID, 3'd2, '0, value, error, cut);
    if (error ? value !== '0 : value !== ID_VALUE) begin
      fail($sformatf("first AHB read after core reset: error %0b data %08h", error, value));
    end
    wait_quiet(5000);
    expect_register(REG_SCHED_GAP, 32'd256);
    $display("stale fill beats %0d, after the reset had ended %0d", stale_fill_beats, stale_beats_after_release);
    if (stale_beats_after_release == 0 || stale_beats_after_release >= stale_fill_beats) begin
      fail($sformatf("%0d of %0d stale fill beats came after the reset, the test needs some in it and some after",
                     stale_beats_after_release, stale_fill_beats));
    end
    ahb_read(REG_DROPPED, value);
    $display("DROPPED_FILLS %0d", value);
    if (value != stale_beats_after_release) begin
      fail($sformatf("DROPPED_FILLS is %0d, expected %0d", value, stale_beats_after_release));
    end
    events = 0;
    value = 32'h8000_0000;
    while (value[31] && events < 20) begin
      ahb_read(REG_ERR_EVENT, value);
      if (value[31]) begin
        events++;
        // the partial write to slice 1 fetched its line too
        if (value[18:16] != 3'd5 || (value[14:12] != 3'd2 && value[14:12] != 3'd1) || value[10:8] != 3'd0
            || value[5:0] != 6'd0) begin
          fail($sformatf("ERR_EVENT %08h, expected a dropped fill of slice 1 or 2 with way and set 0", value));
        end
      end
    end
    if (events != stale_beats_after_release) begin
      fail($sformatf("%0d dropped-fill events logged for %0d stale beats", events, stale_beats_after_release));
    end

    // lines written back before the reset survive it, posted writes do not
    read_request(kept);
    read_request(first);
    read_request(lost);
    wait_quiet();

    // every credit granted after the reset can be used at once
    fill_latency_min = 150;
    fill_latency_max = 160;
    most_reads_in_flight = 0;
    for (int slice = 0; slice < 8; slice++) begin
      read_request(line_of(slice, 50, 25'h0030));
      read_request(line_of(slice, 51, 25'h0031));
    end
    wait_quiet();
    fill_latency_min = 10;
    fill_latency_max = 40;
    $display("at most %0d reads in flight with %0d read credits", most_reads_in_flight, read_credits);
    if (most_reads_in_flight != read_credits) begin
      fail($sformatf("at most %0d reads were in flight after the reset, with %0d credits granted",
                     most_reads_in_flight, read_credits));
    end
    case_end();

    check_core_reset_in_wait();
  endtask

  // A core reset alone while a write of 1 to ERR_THRESHOLD waits in the crossing, at
  // eight phases of hclk against clk: rst_n falling 600 ps before the second data-phase
  // edge and held for ten cycles, or a 300 ps pulse 50 or 150 ps after the first one,
  // on which the request rises. The pulse ends before the AHB side can see it, and the
  // core domain leaves reset while the request may still be up.
  task automatic check_core_reset_in_wait();
    logic [31:0] value;
    bit          error;
    bit          cut;
    int          clk_ps;

    clk_ps = int'(clk_period_ns * 1000.0);
    case_begin("core reset alone while a write of ERR_THRESHOLD waits in the crossing");
    for (int trial = 0; trial < 24; trial++) begin
      align_hclk((2 * (trial / 3) + 1) * clk_ps / 16);
      fork
        ahb_transfer(1'b1, REG_THRESHOLD, 3'd2, 32'd1, value, error, cut);
        begin
          @(ahb_address_taken);
          #(hclk_period_ns / 2.0);
          if (trial % 3 == 0) begin
            #(hclk_period_ns - 0.6);
            rst_n = 1'b0;
            wait_cycles(10);
            #(clk_period_ns * 0.3);
            rst_n = 1'b1;
          end
          else begin
            #(trial % 3 == 1 ? 0.05 : 0.15);
            rst_n = 1'b0;
            #0.3;
            rst_n = 1'b1;
          end
        end
      join
      if (!error || cut) begin
        fail($sformatf("trial %0d: the write pending at core reset ended with error %0b, cut %0b", trial, error, cut));
      end

      // the next transfer ends, with ERROR while the core domain is still in reset
      ahb_transfer(1'b0, REG_THRESHOLD, 3'd2, '0, value, error, cut);
      if (cut || (error ? value !== '0 : value[7:0] !== 8'd16)) begin
        fail($sformatf("trial %0d: the next read of ERR_THRESHOLD gave %08h with error %0b", trial, value, error));
      end
      check_first_accept();
      wait_quiet(2000);
      ahb_read(REG_THRESHOLD, value);
      if (value[7:0] != 8'd16) begin
        fail($sformatf("trial %0d: ERR_THRESHOLD reads %0d after a write of 1 that ended with ERROR", trial, value[7:0]));
      end
    end
    case_end();
  endtask

  task automatic run_ahb_reset();
    logic [31:0] value;
    logic [31:0] first_value;
    bit          error;
    bit          cut;
    bit          streaming;
    bit          write_cut;
    line_t       lines[$];
    int unsigned beats_before;
    int unsigned beats_in_reset;

    case_begin("register reset values, errors and read-only registers");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, '0, 32'h7);
    expect_register(REG_STATUS, 32'h200, 32'h381);
    expect_register(REG_SCHED_GAP, 32'd256);
    expect_register(REG_THRESHOLD, 32'd16, 32'hFF);
    expect_register(REG_QUAR_LO, '0);
    expect_register(REG_QUAR_HI, '0);
    expect_register(REG_FAIL_LO, '0);
    expect_register(REG_FAIL_HI, '0);
    expect_register(REG_ERR_EVENT, '0, 32'h8000_0000);
    expect_register(REG_DROPPED, '0);
    expect_register(REG_ERR_COUNT + 4 * 63, '0, 32'hFF);
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h02C : index == 1 ? 12'h0FC : index == 2 ? 12'h200 : 12'hFFC;
      ahb_transfer(1'b0, address, 3'd2, '0, value, error, cut);
      if (!error) begin
        fail($sformatf("read of unmapped offset %03h ended OKAY", address));
      end
    end
    ahb_transfer(1'b0, REG_ID, 3'd1, '0, value, error, cut);
    if (!error) begin
      fail("16-bit read ended OKAY");
    end
    ahb_transfer(1'b1, REG_SCHED_GAP, 3'd0, 32'd7, value, error, cut);
    if (!error) begin
      fail("8-bit write ended OKAY");
    end
    expect_register(REG_SCHED_GAP, 32'd256);
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_FAIL_LO, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_FAIL_LO, '0);
    ahb_write(REG_SCHED_GAP, 32'h1234);
    expect_register(REG_SCHED_GAP, 32'h1234);
    case_end();

    case_begin("back-to-back AHB transfers take effect in bus order");
    ahb_pair(1'b1, REG_SCHED_GAP, 32'h0000_4321, 1'b0, REG_SCHED_GAP, '0, first_value, value, error);
    if (error || value !== 32'h0000_4321) begin
      fail($sformatf("a read right behind a write of SCHED_GAP gave %08h (error %0b), expected 00004321", value, error));
    end
    ahb_pair(1'b0, REG_ID, '0, 1'b0, REG_THRESHOLD, '0, first_value, value, error);
    if (error || first_value !== ID_VALUE || value !== 32'd16) begin
      fail($sformatf("back-to-back reads of ID and ERR_THRESHOLD gave %08h and %08h (error %0b)", first_value, value,
                     error));
    end
    ahb_pair(1'b1, REG_THRESHOLD, 32'd9, 1'b1, REG_SCHED_GAP, 32'h1234, first_value, value, error);
    if (error) begin
      fail("back-to-back writes of ERR_THRESHOLD and SCHED_GAP ended with ERROR");
    end
    expect_register(REG_THRESHOLD, 32'd9);
    expect_register(REG_SCHED_GAP, 32'h1234);
    ahb_write(REG_THRESHOLD, 32'd16);
    case_end();

    case_begin("AHB reset alone in mid-transfer while the cache runs");
    for (int slice = 0; slice < 8; slice++) begin
      lines.push_back(line_of(slice, 21, 25'h0500));
      lines.push_back(line_of(slice, 42, 25'h0501));
    end
    foreach (lines[index]) begin
      read_request(lines[index]);
    end
    wait_quiet();
    streaming = 1'b1;
    write_cut = 1'b0;
    fork
      begin
        int index;
        index = 0;
        while (streaming) begin
          read_request(lines[index % lines.size()], -1, 1'b1);
          index++;
        end
      end
      begin
        wait_cycles(50);
        @(posedge hclk);
        fork
          begin
            ahb_transfer(1'b1, REG_THRESHOLD, 3'd2, 32'd7, value, error, write_cut);
          end
          begin
            @(posedge hclk);
            @(posedge hclk);
            #(hclk_period_ns * 0.3);
            hresetn = 1'b0;
          end
        join
        beats_before = beats_total;
        repeat (5) @(posedge hclk);
        #(hclk_period_ns * 0.45);
        hresetn = 1'b1;
        beats_in_reset = beats_total - beats_before;

        // The port leaves reset on the second rising edge after hresetn, and the first
        // transfer starts in the cycle that follows it.
        @(posedge hclk);
        @(posedge hclk);
        ahb_transfer(1'b0, REG_SCHED_GAP, 3'd2, '0, value, error, cut);
        if (error || cut || value !== 32'h1234) begin
          fail($sformatf("first AHB read after the AHB reset: error %0b, data %08h, expected 00001234", error, value));
        end
        ahb_read(REG_THRESHOLD, value);
        $display("write cut by the reset %0b; ERR_THRESHOLD afterwards %0d", write_cut, value);
        if (value[7:0] != 8'd7 && value[7:0] != 8'd16) begin
          fail($sformatf("ERR_THRESHOLD is %0d after a cut write of 7 over 16", value[7:0]));
        end
        if (!write_cut && value[7:0] != 8'd7) begin
          fail("a write that ended OKAY before the reset was lost");
        end
        expect_register(REG_ID, ID_VALUE);
        wait_cycles(100);
        streaming = 1'b0;
      end
    join
    wait_quiet();
    $display("%0d response beats while hresetn was low", beats_in_reset);
    if (beats_in_reset == 0) begin
      fail("no responses while the AHB domain was in reset");
    end
    case_end();

    check_event_read_race();
    check_ahb_reset_sweep();
  endtask

  // A fill beat for buffer 1 of a slice, which only write-backs take, finds no buffer
  // waiting for it and is logged as a dropped fill.
  task automatic send_dropped_fill(input int slice);
    @(negedge clk);
    stray_fill_ids.push_back({slice[2:0], 3'd1});
  endtask

  function automatic logic [31:0] dropped_fill_event(int slice);
    return 32'h8005_0000 | (32'(slice) << 12);
  endfunction

  // A read of ERR_EVENT whose address phase starts on the falling hclk edge after one
  // aligned to phase_ps, with a dropped fill sent offset clk cycles after that edge.
  task automatic read_event_racing(input int phase_ps, input int offset, input int slice, output logic [31:0] value);
    bit error;
    bit cut;
    align_hclk(phase_ps);
    fork
      ahb_transfer(1'b0, REG_ERR_EVENT, 3'd2, '0, value, error, cut);
      begin
        @(negedge hclk);
        repeat (offset) @(posedge clk);
        send_dropped_fill(slice);
      end
    join
    if (error || cut) begin
      fail($sformatf("read of ERR_EVENT ended with error %0b, cut %0b", error, cut));
    end
    wait_cycles(30);
  endtask

  // The event of a dropped fill enters the log while a read of ERR_EVENT is taken in the
  // core domain. The offsets place its arrival before, on and after the edge that takes
  // the read, at 14 phases of hclk, and every event must be returned by exactly one read.
  // With the log full, the read returns E1 if it comes first or E2 if the ninth event
  // overwrites E1 first, and only an overwritten event may be missing.
  task automatic check_event_read_race();
    logic [31:0] value;
    logic [31:0] events[$];
    logic [31:0] expected[$];
    int          clk_ps;
    int          slice;
    int unsigned lost;
    int unsigned first;
    bit          match;

    clk_ps = int'(clk_period_ns * 1000.0);
    case_begin("ERR_EVENT read while a dropped fill enters the empty log");
    ahb_write(REG_CTRL, 32'h4);
    drain_events(events);
    if (events.size() != 0) begin
      fail($sformatf("%0d events logged before the case", events.size()));
    end
    lost = 0;
    for (int phase = 0; phase < 14; phase++) begin
      for (int offset = 0; offset < 6; offset++) begin
        slice = (phase + offset) % 8;
        read_event_racing((2 * phase + 1) * clk_ps / 28, offset, slice, value);
        drain_events(events);
        if (value[31]) begin
          events.push_front(value);
        end
        if (events.size() != 1 || events[0] != dropped_fill_event(slice)) begin
          fail($sformatf("phase %0d offset %0d: the read returned %08h and %0d more events followed, expected one event %08h in all",
                         phase, offset, value, events.size() - value[31], dropped_fill_event(slice)));
          lost += events.size() == 0;
        end
      end
    end
    $display("84 reads of ERR_EVENT raced a dropped fill, %0d events lost", lost);
    expect_register(REG_DROPPED, 32'd84, 32'hFFFF);
    case_end();

    case_begin("ERR_EVENT read of a full log while a ninth event enters it");
    for (int slice = 0; slice < 8; slice++) begin
      expected.push_back(dropped_fill_event(slice));
    end
    expected.push_back(dropped_fill_event(3));
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = 0; offset < 6; offset++) begin
        // Six cycles apart, since the order of events of different slices is free within three.
        for (int slice = 0; slice < 8; slice++) begin
          send_dropped_fill(slice);
          wait_cycles(5);
        end
        wait_cycles(20);
        read_event_racing((2 * phase + 1) * clk_ps / 8, offset, 3, value);
        drain_events(events);
        if (value[31]) begin
          events.push_front(value);
        end
        first = 9 - events.size();
        match = first <= 1 && events.size() > 0 && events[0] == expected[first];
        foreach (events[index]) begin
          match &= first + index < 9 && events[index] == expected[first + index];
        end
        if (!match) begin
          fail($sformatf("phase %0d offset %0d: reads after a full log returned %p, expected E1 to E9 or E2 to E9 of %p",
                         phase, offset, events, expected));
        end
      end
    end
    case_end();
  endtask

  // The AHB reset alone falls 0.1 to 2.4 ns after the hclk edge that raises the request
  // of a write of 0x2 to QUARANTINE_LO (index 5), at a different clk phase each time.
  // The write must take effect whole or not at all. Written to index 1 (CTRL) it would
  // start production test.
  task automatic check_ahb_reset_sweep();
    logic [31:0] value;
    bit          error;
    bit          cut;
    int          clk_ps;
    int unsigned taken;

    clk_ps = int'(clk_period_ns * 1000.0);
    case_begin("AHB reset alone as a write of QUARANTINE_LO crosses, fall swept over an hclk period");
    restart_core();
    taken = 0;
    for (int step = 1; step < 25; step++) begin
      align_hclk(step * 367 % clk_ps);
      fork
        ahb_transfer(1'b1, REG_QUAR_LO, 3'd2, 32'h2, value, error, cut);
        begin
          // the first data-phase edge, on which the request rises, is half a period away
          @(ahb_address_taken);
          #(hclk_period_ns / 2.0 + 0.1 * step);
          hresetn = 1'b0;
        end
      join
      if (!cut) begin
        fail($sformatf("fall %0d00 ps after the request: the write ended before the AHB reset (error %0b)", step, error));
      end
      repeat (3) @(posedge hclk);
      #(hclk_period_ns * 0.45);
      hresetn = 1'b1;
      @(posedge hclk);
      @(posedge hclk);

      ahb_read(REG_QUAR_LO, value);
      if (value != 32'h0 && value != 32'h2) begin
        fail($sformatf("fall %0d00 ps after the request: QUARANTINE_LO reads %08h after a write of 2", step, value));
      end
      taken += value == 32'h2;
      expect_register(REG_CTRL, '0, 32'h7);
      expect_register(REG_STATUS, 32'h200, 32'h381);
      expect_register(REG_QUAR_HI, '0);
      expect_register(REG_THRESHOLD, 32'd16, 32'hFF);
      expect_register(REG_SCHED_GAP, 32'd256);
      expect_register(REG_FAIL_LO, '0);
      if (value == 32'h2) begin
        restart_core();
      end
    end
    $display("%0d of 24 writes cut by the AHB reset took effect", taken);
    case_end();
  endtask

  // ordering

  task automatic run_order();
    line_t       hit_line;
    line_t       miss_line;
    line_t       snooped;
    line_t       lines[$];
    logic [5:0]  hit_id;
    logic [5:0]  miss_id;
    logic [3:0]  snoop_id;
    int unsigned reads_before;

    case_begin("out-of-order responses: core 0 misses in slice 0, core 1 hits in slice 1");
    hit_line = line_of(1, 20, 25'h0600);
    read_request(hit_line);
    wait_quiet();
    fill_latency_min = 150;
    fill_latency_max = 150;
    miss_line = line_of(0, 20, 25'h0601);
    read_request(miss_line, 0);
    miss_id = last_read_id;
    read_request(hit_line, 1);
    hit_id = last_read_id;
    wait_quiet();
    fill_latency_min = 10;
    fill_latency_max = 40;
    $display("miss ID %02h done at cycle %0d, hit ID %02h done at cycle %0d", miss_id, read_done[miss_id], hit_id,
             read_done[hit_id]);
    if (read_done[hit_id] >= read_first[miss_id]) begin
      fail("the hit in slice 1 waited for the miss in slice 0");
    end
    case_end();

    case_begin("a read of a line behind its snoop write-back");
    snooped = line_of(4, 33, 25'h0700);
    write_full_line(snooped, {random256(), random256()});
    wait_quiet();
    ack_latency_min = 150;
    ack_latency_max = 150;
    reads_before = reads_of_line(snooped);
    snoop_request(snooped, 1'b1, snoop_id);
    wait_cycles(2);
    read_request(snooped);
    wait_quiet();
    if (read_accept[last_read_id] > snoop_accept[snoop_id] && reads_of_line(snooped) != reads_before + 1) begin
      fail("the read after the invalidating snoop did not go to memory once");
    end
    case_end();

    case_begin("reads behind write-backs of evicted lines, with write-back credits used up");
    for (int line = 0; line < 14; line++) begin
      lines.push_back(line_of(4, 12, 25'h0710 + line));
    end
    for (int line = 0; line < 8; line++) begin
      write_full_line(lines[line], {random256(), random256()});
    end
    wait_quiet();
    for (int line = 8; line < 14; line++) begin
      write_full_line(lines[line], {random256(), random256()});
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (lines[line]) begin
        read_request(lines[line]);
      end
    end
    wait_quiet(10000);
    ack_latency_min = 6;
    ack_latency_max = 30;
    case_end();

    check_read_behind_write();
    check_snoop_behind_taken_buffer();
  endtask

  // A resident line in every slice gets a partial write and then a read of the same
  // line, with the requests of the other slices between them, so that the read meets
  // the write in its line buffer at every distance from 1 to 15 cycles.
  task automatic check_read_behind_write();
    line_t lines[8];
    int    order[$];

    case_begin("a read right behind a partial write of its line, in every slice");
    for (int distance = 0; distance < 8; distance++) begin
      for (int slice = 0; slice < 8; slice++) begin
        lines[slice] = line_of(slice, 22, 25'h0720 + distance);
        read_request(lines[slice]);
      end
      wait_quiet();

      // writes as W0 W1 .. with the read of slice s placed after the write of s + distance
      order.delete();
      for (int step = 0; step < 8 + distance; step++) begin
        if (step < 8) begin
          order.push_back(step);
        end
        if (step >= distance) begin
          order.push_back(8 + step - distance);
        end
      end
      requests_paused = 1'b1;
      foreach (order[index]) begin
        if (order[index] < 8) begin
          write_request(lines[order[index]], random32(), random256(), random32() | 32'h1);
        end
        else begin
          read_request(lines[order[index] - 8]);
        end
      end
      requests_paused = 1'b0;
      wait_quiet();
    end
    case_end();
  endtask

  // A snoop that finds no free buffer for its write-back waits in the wait queue, here
  // behind two reads and a snoop of the line whose write-back holds the reserved buffer,
  // so that it takes the fourth entry. The fill buffer holds an older write-back, which
  // the controller acknowledges first, and a posted write waits for that buffer at the
  // accept register. The write takes the buffer on the edge that releases the snoop, so
  // the snoop is looked up in vain once and then waits for the reserved buffer. Its set
  // has a double tag error in way 7, and every lookup of the set counts it, so ERR_COUNT
  // must show three lookups of the snoop: on arrival, after its release and when it
  // takes the reserved buffer. A snoop that retried while no buffer was free would count
  // more before the write's merge takes its slot.
  //
  // The controller acknowledges in order. So the reserved buffer first holds a
  // write-back with a short latency, the fill buffer then takes one with a long latency,
  // and the reserved buffer takes the third. Two slices take part at a time, so that
  // their write-backs fit the controller's four credits.
  //
  // A snoop of a line in set 54, which has a double tag error in way s of slice s, then
  // logs one uncorrectable tag event in each slice.
  task automatic check_snoop_behind_taken_buffer();
    line_t       first[8];
    line_t       older[8];
    line_t       held[8];
    line_t       dirty[8];
    logic [3:0]  snoop_id;
    logic [31:0] value;
    logic [31:0] events[$];
    bit [7:0]    slices_seen;
    int unsigned write_backs_before;

    case_begin("a snoop in the fourth wait-queue entry that loses its buffer to a posted write");
    ahb_write(REG_THRESHOLD, 32'd0);
    for (int slice = 0; slice < 8; slice++) begin
      first[slice] = line_of(slice, 58, 25'h0730);
      older[slice] = line_of(slice, 59, 25'h0731);
      held[slice] = line_of(slice, 60, 25'h0732);
      dirty[slice] = line_of(slice, 56, 25'h0733);
      for (int position = 0; position < 2; position++) begin
        l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_tag.u_macro", slice), 56, 32 * 7 + 5 * position, 1'b1);
        l2_fault_pkg::add_stuck($sformatf("u_slice%0d.u_tag.u_macro", slice), 54, 32 * slice + 5 * position, 1'b1);
      end
      write_full_line(dirty[slice], {random256(), random256()});
      write_full_line(first[slice], {random256(), random256()});
      write_full_line(older[slice], {random256(), random256()});
      write_full_line(held[slice], {random256(), random256()});
    end

    // Posted writes leave no trace at the ports, so the last ones get time to commit
    // before the log is cleared.
    wait_quiet();
    wait_cycles(40);
    ahb_write(REG_CTRL, 32'h4);

    for (int pair = 0; pair < 4; pair++) begin
      write_backs_before = mem_write_backs;
      ack_latency_min = 20;
      ack_latency_max = 20;
      for (int slice = pair; slice < 8; slice += 4) begin
        snoop_request(first[slice], 1'b0, snoop_id);
      end
      while (mem_write_backs - write_backs_before < 2 && cycle < 60000) begin
        @(posedge clk);
      end
      ack_latency_min = 100;
      ack_latency_max = 100;
      for (int slice = pair; slice < 8; slice += 4) begin
        snoop_request(older[slice], 1'b0, snoop_id);
      end
      while (mem_write_backs - write_backs_before < 4 && cycle < 60000) begin
        @(posedge clk);
      end
      for (int slice = pair; slice < 8; slice += 4) begin
        snoop_request(held[slice], 1'b0, snoop_id);
      end
      while (mem_write_backs - write_backs_before < 6 && cycle < 60000) begin
        @(posedge clk);
      end
      ack_latency_min = 6;
      ack_latency_max = 30;

      // two reads of the line in the reserved buffer, then the posted write at the accept register
      for (int slice = pair; slice < 8; slice += 4) begin
        read_request(held[slice]);
        read_request(held[slice]);
        write_request(line_of(slice, 57, 25'h0734), 1'b0, random256(), 32'h0000_0FF0);
      end
      while ((request_queue.size() > 0 || request_up) && cycle < 60000) begin
        @(posedge clk);
      end
      wait_cycles(12);

      // a snoop of that line again, then the snoop that must wait for a buffer
      for (int slice = pair; slice < 8; slice += 4) begin
        snoop_request(held[slice], 1'b1, snoop_id);
        snoop_request(dirty[slice], 1'b0, snoop_id);
      end
      wait_quiet();
    end

    for (int slice = 0; slice < 8; slice++) begin
      ahb_read(REG_ERR_COUNT + 4 * (8 * slice + 7), value);
      $display("slice %0d: ERR_COUNT of way 7 is %0d", slice, value[7:0]);
      if (value[7:0] != 8'd3) begin
        fail($sformatf("slice %0d: the snoop of set 56 counted %0d tag errors, expected 3 lookups", slice, value[7:0]));
      end
    end

    ahb_write(REG_CTRL, 32'h4);
    for (int slice = 0; slice < 8; slice++) begin
      snoop_request(line_of(slice, 54, 25'h0735), 1'b0, snoop_id);
    end
    wait_quiet();
    drain_events(events);
    slices_seen = '0;
    foreach (events[index]) begin
      value = events[index];
      if (value[18:16] != 3'd1 || value[10:8] != value[14:12] || value[5:0] != 6'd54) begin
        fail($sformatf("ERR_EVENT %08h, expected an uncorrectable tag in set 54 of way s in slice s", value));
      end
      slices_seen[value[14:12]] = 1'b1;
    end
    if (events.size() != 8 || slices_seen != 8'hFF) begin
      fail($sformatf("%0d events from slices %02h after one snoop of set 54 in every slice", events.size(), slices_seen));
    end
    l2_fault_pkg::clear_faults();
    ahb_write(REG_THRESHOLD, 32'd16);
    case_end();
  endtask

  // snoops

  task automatic expect_snoop(input line_t line, input bit inv, input bit hit, input bit dirty, input string what);
    bit got_hit;
    bit got_dirty;
    snoop_and_wait(line, inv, got_hit, got_dirty);
    wait_quiet();
    if (got_hit !== hit || got_dirty !== dirty) begin
      fail($sformatf("snoop (%s): hit %0b dirty %0b, expected %0b %0b", what, got_hit, got_dirty, hit, dirty));
    end
  endtask

  task automatic run_snoop();
    line_t       line;
    line_t       pending;
    logic [3:0]  snoop_id;
    int unsigned reads_before;
    int unsigned request_cycle;

    line = line_of(6, 50, 25'h0077);
    case_begin("snoop outcomes for every line state");
    expect_snoop(line, 1'b0, 1'b0, 1'b0, "Invalid, clean");
    read_request(line);
    wait_quiet();
    expect_snoop(line, 1'b0, 1'b1, 1'b0, "Clean, clean");
    expect_snoop(line, 1'b1, 1'b1, 1'b0, "Clean, invalidate");
    reads_before = reads_of_line(line);
    read_request(line);
    wait_quiet();
    if (reads_of_line(line) != reads_before + 1) begin
      fail("a read after an invalidating snoop did not go to memory");
    end
    write_request(line, 1'b0, random256(), 32'h0000_FF0F);
    wait_quiet();
    expect_snoop(line, 1'b0, 1'b1, 1'b1, "Dirty, clean");
    expect_snoop(line, 1'b0, 1'b1, 1'b0, "cleaned line, clean");
    reads_before = reads_of_line(line);
    read_request(line);
    wait_quiet();
    if (reads_of_line(line) != reads_before) begin
      fail("a read after a cleaning snoop went to memory");
    end
    write_full_line(line, {random256(), random256()});
    wait_quiet();
    expect_snoop(line, 1'b1, 1'b1, 1'b1, "Dirty, invalidate");
    expect_snoop(line, 1'b1, 1'b0, 1'b0, "invalidated line");
    case_end();

    case_begin("a write and a snoop of one line presented together");
    read_request(line);
    wait_quiet();
    requests_paused = 1'b1;
    write_request(line, 1'b1, random256(), '1);
    snoop_request(line, 1'b1, snoop_id);
    requests_paused = 1'b0;
    wait_quiet();
    request_cycle = last_request_accept;
    $display("write accepted at cycle %0d, snoop at %0d: hit %0b dirty %0b", request_cycle, snoop_accept[snoop_id],
             snoop_hit[snoop_id], snoop_dirty[snoop_id]);
    if (request_cycle <= snoop_accept[snoop_id] && !(snoop_hit[snoop_id] && snoop_dirty[snoop_id])) begin
      fail("a write accepted no later than the snoop was not seen by it");
    end
    case_end();

    case_begin("a snoop of a line whose fill is outstanding");
    pending = line_of(6, 51, 25'h0078);
    fill_latency_min = 120;
    fill_latency_max = 120;
    reads_before = mem_reads;
    read_request(pending);
    while (mem_reads == reads_before) begin
      @(posedge clk);
    end
    fill_latency_min = 10;
    fill_latency_max = 40;
    expect_snoop(pending, 1'b1, 1'b1, 1'b0, "line being filled, invalidate");
    case_end();

    check_held_snoop_responses();
  endtask

  // With cl_snp_rsp_ready low, eight snoops to one slice of each half fill the spine's
  // stages and then the slices' own response queues, which hold four. Half of each
  // slice's snoops find a Clean line and half find none, and the answers must survive
  // the wait in the queues when ready rises again.
  task automatic check_held_snoop_responses();
    line_t      clean[8][4];
    logic [3:0] snoop_id;

    case_begin("snoop responses held back at the port, one slice of each half at a time");
    for (int slice = 0; slice < 8; slice++) begin
      for (int line = 0; line < 4; line++) begin
        clean[slice][line] = line_of(slice, 52 + line, 25'h0790);
        read_request(clean[slice][line]);
      end
    end
    wait_quiet();
    for (int pair = 0; pair < 4; pair++) begin
      snp_rsp_ready_percent = 0;
      for (int line = 0; line < 4; line++) begin
        for (int slice = pair; slice < 8; slice += 4) begin
          snoop_request(clean[slice][line], 1'b0, snoop_id);
          snoop_request(line_of(slice, 56 + line, 25'h0798), 1'b1, snoop_id);
        end
      end
      wait_cycles(50);
      snp_rsp_ready_percent = 100;
      wait_quiet();
    end
    case_end();
  endtask

  // random traffic

  task automatic run_random(input int seed);
    line_t       pool[$];
    line_t       line;
    logic [3:0]  snoop_id;
    logic [31:0] strobes;
    int          choice;
    int          operations;
    bit          scheduling;

    scheduling = seed % 2 == 0;
    case_begin($sformatf("random traffic and snoops, seed %0d%s", seed, scheduling ? ", scheduler on" : ""));
    rsp_ready_percent = 75;
    snp_rsp_ready_percent = 70;
    fill_latency_min = 4;
    fill_latency_max = 60;
    ack_latency_min = 2;
    ack_latency_max = 40;
    // With the scheduler on, slice 0 gets lines in the first four ranges, which it tests in turn.
    // Every slice's tags share random upper bits, so that each address bit is seen at 1.
    for (int slice = 0; slice < 8; slice++) begin
      int          set;
      logic [31:0] draw;
      logic [24:0] upper;
      set = (seed * 7 + slice * 5) % 63;
      draw = random32();
      upper = {draw[24:13], 13'd0};
      if (scheduling && slice == 0) begin
        for (int range = 0; range < 4; range++) begin
          for (int tag = 0; tag < 6; tag++) begin
            pool.push_back(line_of(slice, 8 * range + 2, upper | tag));
            pool.push_back(line_of(slice, 8 * range + 3, upper | (25'h1000 + tag)));
          end
        end
        continue;
      end
      for (int tag = 0; tag < 11; tag++) begin
        pool.push_back(line_of(slice, set, upper | tag));
        pool.push_back(line_of(slice, set + 1, upper | (25'h1000 + tag)));
      end
    end
    if (scheduling) begin
      sched_gap = 40;
      ahb_write(REG_SCHED_GAP, sched_gap);
      ahb_write(REG_CTRL, 32'h1);
    end

    operations = 1500;
    void'($value$plusargs("operations=%d", operations));
    for (int operation = 0; operation < operations; operation++) begin
      line = pool[random_range(0, pool.size() - 1)];
      choice = random_range(0, 99);
      if (choice < 50) begin
        read_request(line);
      end
      else if (choice < 82) begin
        strobes = random32();
        if (choice < 60) begin
          strobes = '1;
        end
        else if (choice < 63) begin
          strobes = '0;
        end
        write_request(line, random32(), random256(), strobes);
      end
      else begin
        snoop_request(line, random32(), snoop_id);
      end
      if (random_percent(30)) begin
        wait_cycles(random_range(1, 3));
      end
      while (request_queue.size() > 6) begin
        @(posedge clk);
      end
    end
    wait_quiet(30000);
    if (scheduling) begin
      ahb_write(REG_CTRL, 32'h0);
      wait_scheduler_idle(4000);
      expect_register(REG_FAIL_LO, '0);
      expect_register(REG_FAIL_HI, '0);
      expect_register(REG_QUAR_LO, '0);
      expect_register(REG_QUAR_HI, '0);
    end
    expect_empty_log();
    rsp_ready_percent = 100;
    snp_rsp_ready_percent = 100;
    case_end();
  endtask

  // run selection

  initial begin
    string test;
    int seed;
    model = new(64'h0000_4C32_0001);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("read_credits=%d", read_credits));
    void'($value$plusargs("wb_credits=%d", wb_credits));
    seed_random(seed);
    test = "workload";
    void'($value$plusargs("test=%s", test));
    $display("l2_top_tb: test %s seed %0d clk %0.3f ns hclk %0.3f ns, credits %0d read and %0d write-back", test, seed,
             clk_period_ns, hclk_period_ns, read_credits, wb_credits);

    power_up();
    wait_quiet();

    case (test)
      "workload":   run_workload();
      "stream":     run_stream();
      "schedule":   run_schedule();
      "quarantine": run_quarantine();
      "threshold":  run_threshold();
      "core_reset": run_core_reset();
      "ahb_reset":  run_ahb_reset();
      "order":      run_order();
      "snoop":      run_snoop();
      "random":     run_random(seed);
      default:      fail($sformatf("unknown test %s", test));
    endcase

    finish_bench();
  end

endmodule
