// Register file in the core domain, behind the AHB request and acknowledge handshake

// The AHB side raises access_request with address, direction and write data held
// stable, and an access runs once when the synchronized request rises. The access is
// answered with access_ack and the read data, and access_ack falls after the request
// falls. Requests are served only while core_ready is high. After a core reset
// core_ready rises only once the AHB side has seen it low (core_up) and has withdrawn
// its request, so a request that was pending across the reset is never run.
module l2_reg_file (
  input  logic         clk,
  input  logic         rst_n,

  // crossing
  input  logic         access_request,
  input  logic [9:0]   access_index,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_ack,
  output logic [31:0]  access_rdata,
  output logic         core_ready,
  input  logic         core_up,

  // controls
  output logic         sched_enable,
  output logic [31:0]  sched_gap,
  output logic [7:0]   err_threshold,
  output logic         prod_start,
  output logic         log_clear,
  output logic [63:0]  quarantine_write,
  output logic         event_pop,
  output logic [5:0]   count_index,

  // status
  input  logic         sched_busy,
  input  logic [2:0]   sched_slice,
  input  logic [2:0]   sched_range,
  input  logic         prod_busy,
  input  logic         prod_done,
  input  logic         init_done,
  input  logic [63:0]  quarantine,
  input  logic [63:0]  march_fail,
  input  logic [31:0]  event_head,
  input  logic [15:0]  dropped_fills,
  input  logic [15:0]  lost_events,
  input  logic [7:0]   count_value
);

  localparam logic [31:0] ID_VALUE = 32'h4C32_0001;

  // register indexes (byte offset / 4)
  localparam logic [9:0] REG_ID         = 10'd0;
  localparam logic [9:0] REG_CTRL       = 10'd1;
  localparam logic [9:0] REG_STATUS     = 10'd2;
  localparam logic [9:0] REG_SCHED_GAP  = 10'd3;
  localparam logic [9:0] REG_THRESHOLD  = 10'd4;
  localparam logic [9:0] REG_QUAR_LO    = 10'd5;
  localparam logic [9:0] REG_QUAR_HI    = 10'd6;
  localparam logic [9:0] REG_FAIL_LO    = 10'd7;
  localparam logic [9:0] REG_FAIL_HI    = 10'd8;
  localparam logic [9:0] REG_ERR_EVENT  = 10'd9;
  localparam logic [9:0] REG_DROPPED    = 10'd10;

  logic        request_seen;
  logic        up_seen;
  logic [1:0]  settled;
  logic [1:0]  down_seen;
  logic        ahb_down;
  logic        access;
  logic        write_access;
  logic        count_access;
  logic [31:0] read_value;

  l2_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  l2_sync u_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (up_seen)
  );

  assign access       = request_seen && !access_ack && core_ready;
  assign write_access = access && access_write;
  assign count_access = access_index[9:6] == 4'd1;
  assign count_index  = access_index[5:0];

  // handshake

  // Both synchronizers read low for two edges after a core reset whatever their input
  // is, so nothing is decided on them until settled[1]. A request raised on the hclk
  // edge at which core_up falls can reach request_seen two edges after up_seen shows
  // the fall (one edge of skew between the two crossings and one of synchronizer
  // resolution), so the fall is acted on two edges late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled   <= 2'b00;
      down_seen <= 2'b00;
    end
    else begin
      settled   <= {settled[0], 1'b1};
      down_seen <= {down_seen[0], settled[1] && !up_seen};
    end
  end

  assign ahb_down = down_seen[1];

  // These two cross into hclk, so they take the core reset asynchronously and never
  // sample its edge as data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
      core_ready <= 1'b0;
    end
    else begin
      if (!request_seen) begin
        access_ack <= 1'b0;
      end
      else if (access) begin
        access_ack <= 1'b1;
      end
      if (ahb_down && !request_seen) begin
        core_ready <= 1'b1;
      end
    end
  end

  // read data, held until the next access
  always_comb begin
    read_value = 32'd0;
    if (count_access) begin
      read_value[7:0] = count_value;
    end
    else begin
      case (access_index)
        REG_ID:        read_value = ID_VALUE;
        REG_CTRL:      read_value[0] = sched_enable;
        REG_STATUS:    read_value[9:0] = {init_done, prod_done, prod_busy, sched_range, sched_slice, sched_busy};
        REG_SCHED_GAP: read_value = sched_gap;
        REG_THRESHOLD: read_value[7:0] = err_threshold;
        REG_QUAR_LO:   read_value = quarantine[31:0];
        REG_QUAR_HI:   read_value = quarantine[63:32];
        REG_FAIL_LO:   read_value = march_fail[31:0];
        REG_FAIL_HI:   read_value = march_fail[63:32];
        REG_ERR_EVENT: read_value = event_head;
        REG_DROPPED:   read_value = {lost_events, dropped_fills};
        default:       read_value = 32'd0;
      endcase
    end
  end

  // no reset, so a core reset never changes what the AHB side may be taking
  always_ff @(posedge clk) begin
    if (access) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_enable  <= 1'b0;
      sched_gap     <= 32'd256;
      err_threshold <= 8'd16;
    end
    else if (write_access) begin
      if (access_index == REG_CTRL) begin
        sched_enable <= access_wdata[0];
      end
      if (access_index == REG_SCHED_GAP) begin
        sched_gap <= access_wdata;
      end
      if (access_index == REG_THRESHOLD) begin
        err_threshold <= access_wdata[7:0];
      end
    end
  end

  // The log pops on the edge that captures its head, so an event entering on that
  // edge cannot change which entry is removed.
  assign event_pop = access && !access_write && access_index == REG_ERR_EVENT;

  // one-cycle strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_start       <= 1'b0;
      log_clear        <= 1'b0;
      quarantine_write <= 64'd0;
    end
    else begin
      prod_start       <= write_access && access_index == REG_CTRL && access_wdata[1];
      log_clear        <= write_access && access_index == REG_CTRL && access_wdata[2];
      quarantine_write <= 64'd0;
      if (write_access && access_index == REG_QUAR_LO) begin
        quarantine_write[31:0] <= access_wdata;
      end
      if (write_access && access_index == REG_QUAR_HI) begin
        quarantine_write[63:32] <= access_wdata;
      end
    end
  end

endmodule
