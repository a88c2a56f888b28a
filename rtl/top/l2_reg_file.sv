// Register file in the core domain, behind the AHB request and acknowledge handshake

// The AHB side raises access_request with address, direction and write data held
// stable, and an access runs once when the synchronized request rises. The access is
// answered with access_ack and the read data, and access_ack falls after the request
// falls. After a core reset a request is served only once it has been seen low, so a
// request that was pending when the reset came is never run late (the AHB side ends
// it with ERROR).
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
  logic        armed;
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

  assign access       = request_seen && !access_ack && armed;
  assign write_access = access && access_write;
  assign count_access = access_index[9:6] == 4'd1;
  assign count_index  = access_index[5:0];

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
      armed      <= 1'b0;
    end
    else begin
      if (!request_seen) begin
        access_ack <= 1'b0;
        armed      <= 1'b1;
      end
      else if (access) begin
        access_ack <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_rdata <= 32'd0;
    end
    else if (access) begin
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

  // one-cycle strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_start       <= 1'b0;
      log_clear        <= 1'b0;
      quarantine_write <= 64'd0;
      event_pop        <= 1'b0;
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
      event_pop <= access && !access_write && access_index == REG_ERR_EVENT;
    end
  end

endmodule
