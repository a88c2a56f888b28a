// AHB-Lite slave on hclk, handing each register access to the core domain

// A valid transfer is checked in its address phase: an unknown address, a size other
// than a word, or a core domain that is down ends it with the two-cycle ERROR response.
// Otherwise the data phase waits until the previous handshake has finished and raises
// the request, loading address, direction and write data on that same edge, and ends
// when the acknowledge comes back. If the core domain goes down before that, the
// request is withdrawn and the transfer ends with ERROR and zero read data.
module l2_ahb_slave (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         core_up,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // crossing
  output logic         access_request,
  output logic [9:0]   access_index,
  output logic         access_write,
  output logic [31:0]  access_wdata,
  input  logic         access_ack,
  input  logic [31:0]  access_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic [1:0]  settled;
  logic        ready;
  logic        transfer;
  logic        address_known;
  logic        transfer_bad;
  logic        raise;
  logic [9:0]  address_index;
  logic        address_write;

  l2_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  // Only the listed word offsets exist: 0x000 to 0x028 and 0x100 to 0x1FC.
  assign address_known = ahb_haddr[1:0] == 2'b00
                         && ((ahb_haddr[11:8] == 4'h0 && ahb_haddr[7:2] <= 6'd10) || ahb_haddr[11:8] == 4'h1);
  assign transfer      = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_bad  = !address_known || ahb_hsize != 3'd2 || (settled[1] && !core_up);
  assign raise         = state == STATE_START && settled[1] && core_up && !ack_seen;

  // The master starts no transfer before the synchronized reset ends, so hreadyout
  // is simply high while it lasts and no path runs from the hresetn pin.
  assign ready         = state == STATE_IDLE || state == STATE_ERROR_LAST;
  assign ahb_hreadyout = !hrst_n || ready;
  assign ahb_hresp     = hrst_n && (state == STATE_ERROR_FIRST || state == STATE_ERROR_LAST);

  // Control takes hrst_n asynchronously, because it falls at any time and a flop that
  // sampled it as data could split from the others. The AHB reset drops the request at
  // once. The core domain then either takes the access whole or never sees it, since
  // address, direction and data are only loaded when a request is raised.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state          <= STATE_IDLE;
      access_request <= 1'b0;
      settled        <= 2'b00;
    end
    else begin
      // the synchronizers read low for two edges after the reset
      settled <= {settled[0], 1'b1};

      case (state)
        STATE_START: begin
          if (settled[1] && !core_up) begin
            state <= STATE_ERROR_FIRST;
          end
          else if (raise) begin
            state          <= STATE_WAIT;
            access_request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (!core_up) begin
            state          <= STATE_ERROR_FIRST;
            access_request <= 1'b0;
          end
          else if (ack_seen) begin
            state          <= STATE_IDLE;
            access_request <= 1'b0;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          // idle or the last ERROR cycle, where the next address phase may be on the bus
          state <= STATE_IDLE;
          if (transfer && transfer_bad) begin
            state <= STATE_ERROR_FIRST;
          end
          else if (transfer) begin
            state <= STATE_START;
          end
        end
      endcase
    end
  end

  // Read data are cleared with each address phase and need no reset, since the master
  // takes them only at the end of a data phase.
  always_ff @(posedge hclk) begin
    if (ready && transfer) begin
      ahb_hrdata <= 32'd0;
    end
    else if (state == STATE_WAIT && core_up && ack_seen) begin
      ahb_hrdata <= access_rdata;
    end
  end

  // Address and direction are taken in the address phase and passed on with the write
  // data when the request rises. The crossing's bits then stay put until the next
  // request, which waits for the acknowledge to fall.
  always_ff @(posedge hclk) begin
    if (ready && transfer) begin
      address_index <= ahb_haddr[11:2];
      address_write <= ahb_hwrite;
    end
    if (raise) begin
      access_index <= address_index;
      access_write <= address_write;
      access_wdata <= ahb_hwdata;
    end
  end

endmodule
