// Unit testbench of the AHB-to-core register crossing, with wire delays and single resets

// The slave, the register file and the synchronizers are joined as in l2_top. Every bit
// that crosses between hclk and clk passes through a transport delay of its own, drawn
// for each transfer between 0 and the 938 ps bound of the constraints, so that the bits
// of one transfer arrive in any order. A scoreboard checks every access that the
// register file performs against the transfer in the crossing.
module l2_ahb_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_SCHED_GAP = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_QUAR_LO   = 12'h014;
  localparam logic [11:0] REG_QUAR_HI   = 12'h018;
  localparam logic [11:0] REG_DROPPED   = 12'h028;
  localparam logic [11:0] REG_ERR_COUNT = 12'h100;
  localparam logic [31:0] ID_VALUE      = 32'h4C32_0001;

  localparam logic [11:0] UNKNOWN_ADDRESSES [5] = '{12'h02C, 12'h0FC, 12'h011, 12'h200, 12'hFFE};

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // clocks and bounds
  localparam real CLK_PERIOD_NS  = 0.938;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int  WIRE_MAX_PS    = 938;

  // A transfer ends within 14 hclk cycles of the later of its address phase and the
  // rise of rst_n, and the first read after a core reset ends OKAY within 18. Both
  // are derived in the README beside this file.
  localparam real TRANSFER_BOUND_NS = 14 * HCLK_PERIOD_NS;
  localparam real RECOVERY_BOUND_NS = 18 * HCLK_PERIOD_NS;
  localparam int  HANG_CYCLES       = 400;

  // status inputs of the register file, held at values that tell the registers apart
  localparam logic [63:0] MARCH_FAIL    = 64'h0000_8100_0024_0000;
  localparam logic [31:0] EVENT_HEAD    = 32'h8003_2515;
  localparam logic [15:0] DROPPED_FILLS = 16'h0042;
  localparam logic [15:0] LOST_EVENTS   = 16'h0007;
  localparam logic [31:0] STATUS_VALUE  = 32'h0000_022A;

  // ---------------------------------------------------------------------------
  // clocks and resets

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    #($urandom_range(0, 937) / 1000.0);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 2499) / 1000.0);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // crossing as joined in l2_top

  logic        core_rst_n;
  logic        hrst_n;

  l2_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  l2_reset_sync u_ahb_reset (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .test_mode   (test_mode),
    .rst_n_sync  (hrst_n)
  );

  // AHB side
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        access_request;
  logic [9:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack_ahb;
  logic [31:0] access_rdata_ahb;
  logic        core_ready_ahb;
  logic        core_up;

  // core side
  logic        access_request_core;
  logic [9:0]  access_index_core;
  logic        access_write_core;
  logic [31:0] access_wdata_core;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        core_ready;
  logic        core_up_core;

  logic        sched_enable;
  logic [31:0] sched_gap;
  logic [7:0]  err_threshold;
  logic        prod_start;
  logic        log_clear;
  logic [63:0] quarantine_write;
  logic        event_pop;
  logic [5:0]  count_index;
  logic [63:0] quarantine;
  logic [7:0]  count_value;

  l2_sync u_core_up (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_ready_ahb),
    .q     (core_up)
  );

  l2_reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_request   (access_request_core),
    .access_index     (access_index_core),
    .access_write     (access_write_core),
    .access_wdata     (access_wdata_core),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .core_ready       (core_ready),
    .core_up          (core_up_core),
    .sched_enable     (sched_enable),
    .sched_gap        (sched_gap),
    .err_threshold    (err_threshold),
    .prod_start       (prod_start),
    .log_clear        (log_clear),
    .quarantine_write (quarantine_write),
    .event_pop        (event_pop),
    .count_index      (count_index),
    .sched_busy       (STATUS_VALUE[0]),
    .sched_slice      (STATUS_VALUE[3:1]),
    .sched_range      (STATUS_VALUE[6:4]),
    .prod_busy        (STATUS_VALUE[7]),
    .prod_done        (STATUS_VALUE[8]),
    .init_done        (STATUS_VALUE[9]),
    .quarantine       (quarantine),
    .march_fail       (MARCH_FAIL),
    .event_head       (EVENT_HEAD),
    .dropped_fills    (DROPPED_FILLS),
    .lost_events      (LOST_EVENTS),
    .count_value      (count_value)
  );

  l2_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .core_up        (core_up),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .access_request (access_request),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack_ahb),
    .access_rdata   (access_rdata_ahb)
  );

  // quarantine table and error counts behind the register file
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quarantine <= '0;
    end
    else begin
      quarantine <= quarantine | quarantine_write;
    end
  end

  assign count_value = {2'b10, count_index};

  // ---------------------------------------------------------------------------
  // crossing wires

  localparam int TO_CORE_BITS = 45;
  localparam int TO_AHB_BITS  = 34;

  logic [TO_CORE_BITS-1:0] to_core_sent;
  logic [TO_CORE_BITS-1:0] to_core_taken;
  logic [TO_AHB_BITS-1:0]  to_ahb_sent;
  logic [TO_AHB_BITS-1:0]  to_ahb_taken;
  realtime                 to_core_delay [TO_CORE_BITS];
  realtime                 to_ahb_delay [TO_AHB_BITS];

  assign to_core_sent = {core_up, access_request, access_write, access_index, access_wdata};
  assign {core_up_core, access_request_core, access_write_core, access_index_core, access_wdata_core} = to_core_taken;
  assign to_ahb_sent  = {core_ready, access_ack, access_rdata};
  assign {core_ready_ahb, access_ack_ahb, access_rdata_ahb} = to_ahb_taken;

  // A new draw can be shorter than the last one, so an edge never arrives before the
  // edge that was sent ahead of it.
  for (genvar bit_index = 0; bit_index < TO_CORE_BITS; bit_index++) begin : g_to_core
    realtime arrival = 0.0;
    always @(to_core_sent[bit_index]) begin
      if ($realtime + to_core_delay[bit_index] > arrival) begin
        arrival = $realtime + to_core_delay[bit_index];
      end
      to_core_taken[bit_index] <= #(arrival - $realtime) to_core_sent[bit_index];
    end
  end

  for (genvar bit_index = 0; bit_index < TO_AHB_BITS; bit_index++) begin : g_to_ahb
    realtime arrival = 0.0;
    always @(to_ahb_sent[bit_index]) begin
      if ($realtime + to_ahb_delay[bit_index] > arrival) begin
        arrival = $realtime + to_ahb_delay[bit_index];
      end
      to_ahb_taken[bit_index] <= #(arrival - $realtime) to_ahb_sent[bit_index];
    end
  end

  function automatic void draw_delays();
    foreach (to_core_delay[bit_index]) begin
      to_core_delay[bit_index] = $urandom_range(0, WIRE_MAX_PS) / 1000.0;
    end
    foreach (to_ahb_delay[bit_index]) begin
      to_ahb_delay[bit_index] = $urandom_range(0, WIRE_MAX_PS) / 1000.0;
    end
  endfunction

  initial begin
    draw_delays();
  end

  // ---------------------------------------------------------------------------
  // errors, cases and trace

  int unsigned errors = 0;
  int unsigned case_errors = 0;
  int unsigned cases_passed = 0;
  int unsigned cases_failed = 0;
  string       case_name;
  bit          tracing = 1'b0;
  string       trace[$];

  function automatic void fail(string text);
    errors++;
    $display("[%0.3f] ERROR %s: %s", $realtime, case_name, text);
  endfunction

  function automatic void note(string text);
    if (tracing) begin
      trace.push_back($sformatf("  %10.3f  %s", $realtime, text));
      if (trace.size() > 200) begin
        void'(trace.pop_front());
      end
    end
  endfunction

  function automatic void print_trace(string title);
    $display("trace of %s (ns):", title);
    foreach (trace[line]) begin
      $display("%s", trace[line]);
    end
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_errors = errors;
    $display("[%0.3f] CASE %s", $realtime, name);
  endfunction

  function automatic void case_end(string text);
    if (errors == case_errors) begin
      cases_passed++;
      $display("[%0.3f] CASE %s PASS %s", $realtime, case_name, text);
    end
    else begin
      cases_failed++;
      $display("[%0.3f] CASE %s FAIL (%0d errors) %s", $realtime, case_name, errors - case_errors, text);
    end
  endfunction

  always @(rst_n) note($sformatf("rst_n %b", rst_n));
  always @(hresetn) note($sformatf("hresetn %b", hresetn));
  always @(core_rst_n) note($sformatf("core_rst_n %b", core_rst_n));
  always @(hrst_n) note($sformatf("hrst_n %b", hrst_n));
  always @(core_up) note($sformatf("core_up at the slave %b", core_up));
  always @(core_ready) note($sformatf("core ready %b", core_ready));
  always @(u_ahb_slave.state) note($sformatf("slave state %0d", u_ahb_slave.state));
  always @(access_request) note($sformatf("request %b, index %03h write %b data %08h (AHB side)", access_request,
                                          access_index, access_write, access_wdata));
  always @(access_request_core) note($sformatf("request %b (core side)", access_request_core));
  always @(access_ack) note($sformatf("acknowledge %b (core side)", access_ack));
  always @(access_ack_ahb) note($sformatf("acknowledge %b (AHB side)", access_ack_ahb));

  // ---------------------------------------------------------------------------
  // scoreboard

  // the transfer in the crossing, from its address phase to the next one
  bit          record_open = 1'b0;
  bit          record_write;
  logic [9:0]  record_index;
  logic [31:0] record_data;
  bit          record_refused;
  bit          record_core_reset;
  int unsigned record_accesses;
  realtime     record_access_at;
  logic [31:0] record_read_value;

  // register model
  bit          model_enable;
  logic [31:0] model_gap;
  logic [7:0]  model_threshold;
  logic [63:0] model_quarantine;

  int unsigned strobes = 0;
  realtime     core_reset_fell_at = -1.0;
  realtime     core_reset_rose_at = -1.0;

  function automatic string describe(bit write, logic [9:0] index, logic [31:0] data);
    if (write) begin
      return $sformatf("write %08h to %03h", data, {index, 2'b00});
    end
    return $sformatf("read of %03h", {index, 2'b00});
  endfunction

  function automatic logic [31:0] model_read(logic [9:0] index);
    if (index[9:6] == 4'd1) begin
      return {24'd0, 2'b10, index[5:0]};
    end
    case (index)
      10'd0:   return ID_VALUE;
      10'd1:   return {31'd0, model_enable};
      10'd2:   return STATUS_VALUE;
      10'd3:   return model_gap;
      10'd4:   return {24'd0, model_threshold};
      10'd5:   return model_quarantine[31:0];
      10'd6:   return model_quarantine[63:32];
      10'd7:   return MARCH_FAIL[31:0];
      10'd8:   return MARCH_FAIL[63:32];
      10'd9:   return EVENT_HEAD;
      10'd10:  return {LOST_EVENTS, DROPPED_FILLS};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void model_write(logic [9:0] index, logic [31:0] data);
    case (index)
      10'd1: model_enable = data[0];
      10'd3: model_gap = data;
      10'd4: model_threshold = data[7:0];
      10'd5: model_quarantine[31:0] = model_quarantine[31:0] | data;
      10'd6: model_quarantine[63:32] = model_quarantine[63:32] | data;
      default: ;
    endcase
  endfunction

  function automatic void judge_access(bit write, logic [9:0] index, logic [31:0] data);
    string seen;
    seen = describe(write, index, data);
    note({"access ", seen});
    if (!record_open) begin
      fail({"access with no transfer in the crossing: ", seen});
    end
    else if (record_refused) begin
      fail({"access of a transfer answered ERROR for its address or size: ", seen});
    end
    else if (record_accesses != 0) begin
      fail({"transfer performed twice: ", seen});
    end
    else if (record_core_reset) begin
      fail({"transfer performed after the core reset that met it: ", seen});
    end
    else if (write !== record_write || index !== record_index || (write && data !== record_data)) begin
      fail($sformatf("access is %s, but the transfer in the crossing is %s", seen,
                     describe(record_write, record_index, record_data)));
    end
    record_accesses++;
    record_access_at = $realtime;
    record_read_value = write ? 32'd0 : model_read(index);
    if (write) begin
      model_write(index, data);
    end
  endfunction

  // The model takes the reset and the accesses on the same clk edges as the register file.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      model_enable = 1'b0;
      model_gap = 32'd256;
      model_threshold = 8'd16;
      model_quarantine = '0;
    end
    else if (u_reg_file.access) begin
      judge_access(access_write_core, access_index_core, access_wdata_core);
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && (prod_start || log_clear)) begin
      strobes++;
      note($sformatf("strobe: production test start %b, log clear %b", prod_start, log_clear));
    end
  end

  always @(negedge rst_n) begin
    core_reset_fell_at = $realtime;
    if (record_open) begin
      record_core_reset = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    core_reset_rose_at = $realtime;
  end

  function automatic void open_record(bit write, logic [11:0] address, logic [31:0] data, bit refused);
    record_open = 1'b1;
    record_write = write;
    record_index = address[11:2];
    record_data = data;
    record_refused = refused;
    record_core_reset = !rst_n;
    record_accesses = 0;
    record_read_value = 'x;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  event        address_taken;
  bit          ahb_reset_seen = 1'b0;
  realtime     worst_transfer_ns = 0.0;
  realtime     worst_recovery_ns = 0.0;

  always @(negedge hresetn) begin
    ahb_reset_seen = 1'b1;
  end

  function automatic bit address_refused(logic [11:0] address, logic [2:0] size);
    return address[1:0] != 2'b00 || size != 3'd2
           || !((address[11:8] == 4'h0 && address[7:2] <= 6'd10) || address[11:8] == 4'h1);
  endfunction

  // One single transfer. The master drives on the falling edge of hclk and samples
  // 100 ps before the rising one, and stops at once if hresetn falls. The outcome is
  // judged against the scoreboard here, so callers check only register values.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit cut);
    int      waited;
    bit      ready;
    bit      refused;
    realtime taken_at;
    realtime from;
    cut = 1'b0;
    error = 1'b0;
    read_data = '0;
    refused = address_refused(address, size);
    @(negedge hclk);
    draw_delays();
    ahb_reset_seen = 1'b0;
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hwdata = $urandom;

    // address phase
    waited = 0;
    do begin
      #(HCLK_PERIOD_NS / 2.0 - 0.1);
      ready = ahb_hreadyout === 1'b1;
      cut = ahb_reset_seen || !hresetn;
      if (ready && !cut) begin
        taken_at = $realtime + 0.1;
        -> address_taken;
        fork
          begin
            #0.1;
            open_record(write, address, write_data, refused);
            note($sformatf("address phase taken: %s", describe(write, address[11:2], write_data)));
          end
        join_none
      end
      @(negedge hclk);
      waited++;
    end while (!cut && !ready && waited < HANG_CYCLES);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = $urandom;
    ahb_hwrite = $urandom;
    ahb_hwdata = write_data;
    if (cut) begin
      return;
    end
    if (!ready) begin
      fail($sformatf("%s: address phase not taken in %0d hclk cycles", describe(write, address[11:2], write_data),
                     HANG_CYCLES));
      error = 1'b1;
      return;
    end

    // data phase
    waited = 0;
    do begin
      #(HCLK_PERIOD_NS / 2.0 - 0.1);
      ready = ahb_hreadyout === 1'b1;
      read_data = ahb_hrdata;
      error = ahb_hresp === 1'b1;
      cut = ahb_reset_seen || !hresetn;
      @(negedge hclk);
      waited++;
    end while (!cut && !ready && waited < HANG_CYCLES);
    ahb_hwdata = $urandom;
    note($sformatf("response %s, read data %08h", cut ? "cut by hresetn" : error ? "ERROR" : "OKAY", read_data));
    if (cut) begin
      error = 1'b0;
      return;
    end

    // outcome
    if (!ready) begin
      fail($sformatf("%s not ended in %0d hclk cycles", describe(write, address[11:2], write_data), HANG_CYCLES));
      error = 1'b1;
      return;
    end
    from = taken_at > core_reset_rose_at ? taken_at : core_reset_rose_at;
    if (rst_n && $realtime - from > worst_transfer_ns) begin
      worst_transfer_ns = $realtime - from;
    end
    if (rst_n && $realtime - from > TRANSFER_BOUND_NS) begin
      fail($sformatf("%s took %0.3f ns, over the bound of %0.1f ns", describe(write, address[11:2], write_data),
                     $realtime - from, TRANSFER_BOUND_NS));
    end
    if (refused && !error) begin
      fail($sformatf("%s with size %0d answered OKAY", describe(write, address[11:2], write_data), size));
    end
    if (error && read_data !== 32'd0) begin
      fail($sformatf("%s answered ERROR with read data %08h", describe(write, address[11:2], write_data),
                     read_data));
    end
    if (!error) begin
      if (record_accesses != 1) begin
        fail($sformatf("%s answered OKAY after %0d accesses", describe(write, address[11:2], write_data),
                       record_accesses));
      end
      else if (record_core_reset && record_access_at >= core_reset_fell_at) begin
        fail($sformatf("%s answered OKAY though pending at the core reset", describe(write, address[11:2], write_data)));
      end
      else if (!write && read_data !== record_read_value) begin
        fail($sformatf("read of %03h returned %08h, the register held %08h", address, read_data, record_read_value));
      end
    end
  endtask

  task automatic ahb_reset_end();
    wait (hresetn === 1'b1);
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // A read that must end OKAY with the expected value.
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          cut;
    ahb_transfer(1'b0, address, 3'd2, '0, data, error, cut);
    if (error || cut) begin
      fail($sformatf("read of %03h ended with ERROR %0b, cut %0b", address, error, cut));
    end
    else if (data !== value) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
    end
  endtask

  // After a core reset the first reads may end with ERROR until the core domain is
  // seen up again. One must end OKAY within the recovery bound.
  task automatic expect_after_core_reset(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          cut;
    wait (rst_n === 1'b1);
    do begin
      ahb_transfer(1'b0, address, 3'd2, '0, data, error, cut);
    end while (error && $realtime - core_reset_rose_at <= RECOVERY_BOUND_NS + HANG_CYCLES * HCLK_PERIOD_NS);
    if ($realtime - core_reset_rose_at > worst_recovery_ns) begin
      worst_recovery_ns = $realtime - core_reset_rose_at;
    end
    if (error || cut) begin
      fail($sformatf("no OKAY read of %03h after the core reset", address));
    end
    else begin
      if ($realtime - core_reset_rose_at > RECOVERY_BOUND_NS) begin
        fail($sformatf("first OKAY read %0.3f ns after rst_n rose, over the bound of %0.1f ns",
                       $realtime - core_reset_rose_at, RECOVERY_BOUND_NS));
      end
      if (data !== value) begin
        fail($sformatf("register %03h reads %08h after the core reset, expected %08h", address, data, value));
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Both domains reset together, then the first reads of ID.
  task automatic restart();
    tracing = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(20.0 + $urandom_range(0, 2499) / 1000.0);
    hresetn = 1'b1;
    #($urandom_range(0, 2499) / 1000.0);
    rst_n = 1'b1;
    ahb_reset_end();
    expect_after_core_reset(REG_ID, ID_VALUE);
    strobes = 0;
  endtask

  // ---------------------------------------------------------------------------
  // forcing for metastable splits

  // A flop that samples an asynchronous reset edge as data can resolve differently
  // from its neighbours. We stand for that by forcing one flop to the other outcome
  // on the edge where the reset edge lands.
  realtime hclk_edge_at = 0.0;
  realtime core_up_async_at = -1.0;
  bit      split_core_up = 1'b0;
  int      core_up_splits = 0;

  logic [9:0] forced_index;

  always @(posedge hclk) begin
    hclk_edge_at = $realtime;
  end

  always @(core_up) begin
    if ($realtime != hclk_edge_at) begin
      core_up_async_at = $realtime;
      note("core_up changed between hclk edges");
    end
  end

  // core_up sampled by the slave in its wait state: the request flop keeps its old value
  always @(posedge hclk) begin
    if (split_core_up && core_up_async_at > $realtime - HCLK_PERIOD_NS && u_ahb_slave.state == 3'd2
        && access_request === 1'b1) begin
      core_up_splits++;
      core_up_async_at = -1.0;
      note("forced: the request flop samples core_up as 1");
      force u_ahb_slave.access_request = 1'b1;
      #0.001;
      release u_ahb_slave.access_request;
    end
  end

  // ---------------------------------------------------------------------------
  // cases

  // Reset values, ERROR cases, and random transfers to every register.
  task automatic run_basic();
    logic [31:0] data;
    logic [11:0] address;
    bit          error;
    bit          cut;
    case_begin("basic");
    restart();
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_STATUS, STATUS_VALUE);
    expect_register(REG_SCHED_GAP, 32'd256);
    expect_register(REG_THRESHOLD, 32'd16);
    expect_register(REG_QUAR_LO, 32'd0);
    expect_register(REG_QUAR_HI, 32'd0);
    expect_register(REG_DROPPED, {LOST_EVENTS, DROPPED_FILLS});

    foreach (UNKNOWN_ADDRESSES[item]) begin
      ahb_transfer($urandom_range(0, 1), UNKNOWN_ADDRESSES[item], 3'd2, $urandom, data, error, cut);
    end
    ahb_transfer(1'b1, REG_SCHED_GAP, 3'd1, 32'h1234, data, error, cut);
    ahb_transfer(1'b0, REG_ID, 3'd0, 32'd0, data, error, cut);
    expect_register(REG_SCHED_GAP, 32'd256);

    for (int transfer = 0; transfer < 80; transfer++) begin
      case ($urandom_range(0, 5))
        0: address = REG_CTRL;
        1: address = REG_SCHED_GAP;
        2: address = REG_THRESHOLD;
        3: address = $urandom_range(0, 1) ? REG_QUAR_LO : REG_QUAR_HI;
        4: address = {2'b00, 4'($urandom_range(0, 10)), 2'b00};
        default: address = REG_ERR_COUNT + 12'($urandom_range(0, 63) * 4);
      endcase
      data = $urandom;
      if (address == REG_CTRL) begin
        data = {31'd0, data[0]};
      end
      else if (address == REG_QUAR_LO || address == REG_QUAR_HI) begin
        data = 32'd1 << data[4:0];
      end
      ahb_transfer($urandom_range(0, 1), address, 3'd2, data, data, error, cut);
      if (error) begin
        fail($sformatf("transfer to %03h ended with ERROR", address));
      end
      idle_cycles($urandom_range(0, 3));
    end
    if (strobes != 0) begin
      fail("production test or log clear strobed");
    end
    case_end($sformatf("worst transfer %0.3f ns", worst_transfer_ns));
  endtask

  int error_responses;
  int performed_trials;
  int failed_trials;

  // pulse widths: 300 ps, short, a few cycles, long
  function automatic realtime draw_width(int trial);
    case (trial % 4)
      0:       return 0.3;
      1:       return $urandom_range(300, 2000) / 1000.0;
      2:       return $urandom_range(2000, 20000) / 1000.0;
      default: return $urandom_range(60000, 120000) / 1000.0;
    endcase
  endfunction

  // Fall times swept from the START cycle to the third cycle after the edge that raises
  // the request, with a random part so that no two runs repeat.
  function automatic realtime draw_offset(int trial, int trials);
    return -2.4 + (trial / 4) * (9.8 / (trials / 4)) + $urandom_range(0, 200) / 1000.0;
  endfunction

  // One transfer with rst_n falling OFFSET after the edge that raises its request.
  task automatic core_reset_trial(input int trial, input bit write, input logic [11:0] address,
                                  input logic [31:0] data, input realtime offset, input realtime width,
                                  output string summary);
    logic [31:0] read_data;
    bit          error;
    bit          cut;
    realtime     fell_at;
    tracing = 1'b1;
    trace.delete();
    strobes = 0;
    fork
      ahb_transfer(write, address, 3'd2, data, read_data, error, cut);
      begin
        @(address_taken);
        #(0.1 + HCLK_PERIOD_NS + offset);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
    join
    summary = $sformatf("trial %0d: %s, rst_n low %0.3f ns after the raising edge for %0.3f ns, response %s",
                        trial, describe(write, address[11:2], data), offset, width, error ? "ERROR" : "OKAY");
    error_responses += error;
    expect_after_core_reset(REG_THRESHOLD, 32'd16);
    expect_register(REG_SCHED_GAP, 32'd256);
    expect_register(REG_CTRL, 32'd0);
    if (strobes != 0) begin
      fail("production test or log clear strobed");
    end
  endtask

  task automatic run_core_reset(input string name, input int trials, input bit split);
    int    errors_before;
    string summary;
    case_begin(name);
    restart();
    split_core_up = split;
    core_up_splits = 0;
    worst_recovery_ns = 0.0;
    error_responses = 0;
    for (int trial = 0; trial < trials; trial++) begin
      bit          write;
      logic [11:0] address;
      logic [31:0] data;
      errors_before = errors;
      idle_cycles($urandom_range(1, 4));
      case (trial % 3)
        0: begin
          write = 1'b1;
          address = REG_THRESHOLD;
          data = 32'd1;
        end
        1: begin
          write = 1'b1;
          address = REG_SCHED_GAP;
          data = $urandom;
        end
        default: begin
          write = 1'b0;
          address = $urandom_range(0, 1) ? REG_THRESHOLD : REG_ID;
          data = 32'd0;
        end
      endcase
      if (split) begin
        core_reset_trial(trial, write, address, data, (trial % 2) ? $urandom_range(50, 2450) / 1000.0 : 1.9,
                         $urandom_range(5000, 20000) / 1000.0, summary);
      end
      else begin
        core_reset_trial(trial, write, address, data, draw_offset(trial, trials), draw_width(trial), summary);
      end
      tracing = 1'b0;
      if (errors != errors_before) begin
        $display("%s", summary);
        print_trace(summary);
        break;
      end
    end
    split_core_up = 1'b0;
    if (split && core_up_splits == 0) begin
      case_end($sformatf("no flop samples core_up's fall as data; %0d ERROR responses, worst recovery %0.3f ns",
                         error_responses, worst_recovery_ns));
    end
    else begin
      case_end($sformatf("%0d forced splits, %0d ERROR responses, worst recovery %0.3f ns", core_up_splits,
                         error_responses, worst_recovery_ns));
    end
  endtask

  // Every register that a transfer may have written reads as the model holds it.
  task automatic check_all_registers();
    expect_register(REG_CTRL, {31'd0, model_enable});
    expect_register(REG_SCHED_GAP, model_gap);
    expect_register(REG_THRESHOLD, {24'd0, model_threshold});
    expect_register(REG_QUAR_LO, model_quarantine[31:0]);
    expect_register(REG_QUAR_HI, model_quarantine[63:32]);
    if (model_enable || model_quarantine[63:32] != 32'd0) begin
      fail("CTRL or QUARANTINE_HI written, though no transfer addressed them");
    end
    if (strobes != 0) begin
      fail("production test or log clear strobed");
    end
  endtask

  // One transfer with hresetn falling OFFSET after the edge that raises its request.
  // FORCE_BIT, if not negative, is an index bit that takes its reset value on that edge.
  task automatic ahb_reset_trial(input int trial, input bit write, input logic [11:0] address,
                                 input logic [31:0] data, input realtime offset, input realtime width,
                                 input int force_bit, output string summary);
    logic [31:0] read_data;
    bit          error;
    bit          cut;
    tracing = 1'b1;
    trace.delete();
    strobes = 0;
    fork
      ahb_transfer(write, address, 3'd2, data, read_data, error, cut);
      begin
        @(address_taken);
        #(0.1 + HCLK_PERIOD_NS + offset);
        hresetn = 1'b0;
        if (force_bit >= 0) begin
          forced_index = access_index;
          forced_index[force_bit] = 1'b0;
          note($sformatf("forced: index bit %0d takes its reset value", force_bit));
          force u_ahb_slave.access_index = forced_index;
          #0.001;
          release u_ahb_slave.access_index;
        end
        #(width);
        hresetn = 1'b1;
      end
    join
    summary = $sformatf("trial %0d: %s, hresetn low %0.3f ns after the raising edge for %0.3f ns, %s", trial,
                        describe(write, address[11:2], data), offset, width,
                        cut ? "transfer cut" : error ? "ERROR" : "OKAY");
    note(summary);
    performed_trials += record_accesses != 0;
    ahb_reset_end();
    check_all_registers();
  endtask

  task automatic run_ahb_reset(input int trials);
    int    errors_before;
    string summary;
    case_begin("ahb_reset");
    restart();
    performed_trials = 0;
    failed_trials = 0;
    for (int trial = 0; trial < trials; trial++) begin
      bit          write;
      logic [11:0] address;
      logic [31:0] data;
      errors_before = errors;
      idle_cycles($urandom_range(1, 4));
      write = 1'b1;
      case (trial % 4)
        0: begin
          address = REG_QUAR_LO;
          data = 32'h2;
        end
        1: begin
          address = REG_QUAR_LO;
          data = 32'd1 << $urandom_range(0, 31);
        end
        2: begin
          address = REG_SCHED_GAP;
          data = $urandom;
        end
        default: begin
          write = $urandom_range(0, 1);
          address = REG_THRESHOLD;
          data = $urandom_range(0, 255);
        end
      endcase
      ahb_reset_trial(trial, write, address, data, draw_offset(trial, trials), draw_width(trial), -1, summary);
      tracing = 1'b0;
      if (errors != errors_before) begin
        $display("%s", summary);
        if (failed_trials == 0) begin
          print_trace(summary);
        end
        failed_trials++;
      end
    end
    case_end($sformatf("%0d of %0d transfers performed, %0d trials failed", performed_trials, trials,
                       failed_trials));
  endtask

  // The crossing's flops on the AHB side that take hrst_n as data are found by letting
  // hresetn fall in the middle of a wait state: they change on the next hclk edge rather
  // than at the fall. The split is then forced on one of those index bits.
  task automatic run_ahb_reset_split(input int trials);
    logic [31:0] read_data;
    logic [9:0]  index_before;
    logic [9:0]  index_sampling;
    bit          error;
    bit          cut;
    int          errors_before;
    int          force_bit;
    string       summary;
    case_begin("ahb_reset_split");
    restart();

    // probe
    idle_cycles(2);
    errors_before = errors;
    tracing = 1'b1;
    trace.delete();
    fork
      ahb_transfer(1'b1, REG_QUAR_LO, 3'd2, 32'h2, read_data, error, cut);
      begin
        @(address_taken);
        #(0.1 + HCLK_PERIOD_NS + HCLK_PERIOD_NS / 2.0);
        hresetn = 1'b0;
        #0.001;
        index_before = access_index;
        @(posedge hclk);
        #0.001;
        index_sampling = index_before ^ access_index;
        #(HCLK_PERIOD_NS);
        hresetn = 1'b1;
      end
    join
    ahb_reset_end();
    check_all_registers();
    tracing = 1'b0;
    if (errors != errors_before) begin
      summary = "probe: write 00000002 to 014, hresetn low in the middle of its first wait state";
      $display("%s", summary);
      print_trace(summary);
    end
    force_bit = -1;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      if (force_bit < 0 && index_sampling[bit_index] && REG_QUAR_LO[bit_index + 2]) begin
        force_bit = bit_index;
      end
    end

    // forced or swept trials
    performed_trials = 0;
    failed_trials = 0;
    for (int trial = 0; trial < trials; trial++) begin
      errors_before = errors;
      idle_cycles($urandom_range(1, 4));
      ahb_reset_trial(trial, 1'b1, REG_QUAR_LO, 32'h2, force_bit >= 0 ? 0.010 : draw_offset(trial, trials),
                      draw_width(trial), force_bit, summary);
      tracing = 1'b0;
      if (errors != errors_before) begin
        $display("%s", summary);
        if (failed_trials == 0) begin
          print_trace(summary);
        end
        failed_trials++;
      end
    end
    if (force_bit < 0) begin
      case_end($sformatf("no flop of the crossing samples hrst_n as data; %0d of %0d transfers performed",
                         performed_trials, trials));
    end
    else begin
      case_end($sformatf("index bits %010b sample hrst_n as data, bit %0d forced; %0d of %0d trials failed",
                         index_sampling, force_bit, failed_trials, trials));
    end
  endtask

  // ---------------------------------------------------------------------------
  // run

  initial begin
    run_basic();
    run_core_reset("core_reset", 192, 1'b0);
    run_core_reset("core_reset_split", 24, 1'b1);
    run_ahb_reset(192);
    run_ahb_reset_split(24);
    $display("cases: %0d passed, %0d failed; errors %0d; worst transfer %0.3f ns, worst recovery %0.3f ns",
             cases_passed, cases_failed, errors, worst_transfer_ns, worst_recovery_ns);
    if (errors == 0 && cases_failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "l2_ahb_crossing_tb: %0d cases failed, %0d errors", cases_failed, errors);
    end
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("watchdog: the run passed 2 ms");
    $display("BENCH FAIL");
    $fatal(1, "l2_ahb_crossing_tb: watchdog");
  end

endmodule
