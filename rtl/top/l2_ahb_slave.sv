// AHB-Lite slave on hclk, handing each register access to the core domain

// A valid transfer is checked in its address phase: an unknown address, a size other
// than a word, or a core domain in reset ends it with the two-cycle ERROR response.
// Otherwise the data phase waits until the previous handshake has finished, raises
// the request with address and write data held in flops, and ends when the
// acknowledge comes back. If the core domain enters reset while the request is up,
// the request is withdrawn and the transfer ends with ERROR and zero read data.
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

  state_t state;
  logic   ack_seen;
  logic   transfer;
  logic   address_known;
  logic   transfer_bad;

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
  assign transfer_bad  = !address_known || ahb_hsize != 3'd2 || !core_up;

  // The master starts no transfer before the synchronized reset ends, so hreadyout
  // is simply high while it lasts and no path runs from the hresetn pin.
  assign ahb_hreadyout = !hrst_n || state == STATE_IDLE || state == STATE_ERROR_LAST;
  assign ahb_hresp     = hrst_n && (state == STATE_ERROR_FIRST || state == STATE_ERROR_LAST);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state          <= STATE_IDLE;
      access_request <= 1'b0;
      ahb_hrdata     <= 32'd0;
    end
    else begin
      case (state)
        STATE_START: begin
          if (!ack_seen) begin
            state          <= STATE_WAIT;
            access_request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (!core_up) begin
            state          <= STATE_ERROR_FIRST;
            access_request <= 1'b0;
            ahb_hrdata     <= 32'd0;
          end
          else if (ack_seen) begin
            state          <= STATE_IDLE;
            access_request <= 1'b0;
            ahb_hrdata     <= access_rdata;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          // idle or the last ERROR cycle, where the next address phase may be on the bus
          state <= STATE_IDLE;
          if (transfer && transfer_bad) begin
            state      <= STATE_ERROR_FIRST;
            ahb_hrdata <= 32'd0;
          end
          else if (transfer) begin
            state <= STATE_START;
          end
        end
      endcase
    end
  end

  // Address and direction are taken in the address phase, write data in the first
  // data-phase cycle, and all stay put while the request is up.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      access_index <= 10'd0;
      access_write <= 1'b0;
      access_wdata <= 32'd0;
    end
    else begin
      if (ahb_hreadyout && transfer) begin
        access_index <= ahb_haddr[11:2];
        access_write <= ahb_hwrite;
      end
      if (state == STATE_START && !access_request) begin
        access_wdata <= ahb_hwdata;
      end
    end
  end

endmodule
