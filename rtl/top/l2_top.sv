// Monchiquite-L2 top: eight slices with their spines, test scheduler and register port

// Requests and snoops enter in the middle of the north band and travel along the row to
// the slice named by address bits [8:6], and responses merge back round robin, a line
// at a time. Along the south band, read requests and write-backs merge toward the
// controller under its credits, and fills and acknowledgements return by ID. The
// scheduler lends one range of one slice at a time to March, and the AHB port reaches
// the registers through a handshake into clk. Every path between a port and a slice,
// ready and control included, passes a register of the top, and the registers sit so
// that no wire between two of them spans more than two slices.
module l2_top (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           hresetn,

  // cluster request
  input  logic           cl_req_valid,
  output logic           cl_req_ready,
  input  logic [5:0]     cl_req_id,
  input  logic           cl_req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]    cl_req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0]   cl_req_wdata,
  input  logic [31:0]    cl_req_wstrb,

  // cluster response
  output logic           cl_rsp_valid,
  input  logic           cl_rsp_ready,
  output logic [5:0]     cl_rsp_id,
  output logic           cl_rsp_beat,
  output logic [255:0]   cl_rsp_data,
  output logic           cl_rsp_error,
  output logic           cl_rsp_test,

  // snoop
  input  logic           cl_snp_req_valid,
  output logic           cl_snp_req_ready,
  input  logic [3:0]     cl_snp_req_id,
  input  logic [33:0]    cl_snp_req_addr,
  input  logic           cl_snp_req_inv,
  output logic           cl_snp_rsp_valid,
  input  logic           cl_snp_rsp_ready,
  output logic [3:0]     cl_snp_rsp_id,
  output logic           cl_snp_rsp_hit,
  output logic           cl_snp_rsp_dirty,

  // memory controller
  output logic           mem_rd_valid,
  output logic [5:0]     mem_rd_id,
  output logic [33:0]    mem_rd_addr,
  input  logic           mem_rd_credit,
  input  logic           mem_fill_valid,
  input  logic [5:0]     mem_fill_id,
  input  logic           mem_fill_beat,
  input  logic [255:0]   mem_fill_data,
  output logic           mem_wb_valid,
  output logic [5:0]     mem_wb_id,
  output logic           mem_wb_beat,
  output logic [33:0]    mem_wb_addr,
  output logic [255:0]   mem_wb_data,
  output logic [3:0]     mem_wb_poison,
  input  logic           mem_wb_credit,
  input  logic           mem_wb_ack,
  input  logic [5:0]     mem_wb_ack_id,

  // AHB-Lite register port
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  // scan
  input  logic           scan_en,
  input  logic           test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [191:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [191:0]   scan_out
);

  // payload widths on the spines
  localparam int REQ_W     = 6 + 1 + 31 + 1 + 256 + 32;
  localparam int SNP_W     = 4 + 31 + 1;
  localparam int RSP_W     = 6 + 1 + 1 + 1 + 256;
  localparam int SNP_RSP_W = 4 + 1 + 1;

  // ---------------------------------------------------------------------------
  // resets

  logic core_rst_n;
  logic hrst_n;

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

  // The slices take the core reset through one register a quarter of the row, so a
  // slice leaves reset a cycle after the spines that feed it. Their rst_n is
  // synchronous, and their readies stay low until the init walk ends.
  logic [3:0] slice_rst_n;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      slice_rst_n[quarter] <= core_rst_n;
    end
  end

  // ---------------------------------------------------------------------------
  // slice-side nets

  logic [7:0]             req_valid;
  logic [7:0]             req_ready;
  logic [8*REQ_W-1:0]     req_data;
  logic [7:0]             snp_valid;
  logic [7:0]             snp_ready;
  logic [8*SNP_W-1:0]     snp_data;
  logic [7:0]             rsp_valid;
  logic [7:0]             rsp_ready;
  logic [7:0]             rsp_hold;
  logic [8*RSP_W-1:0]     rsp_data;
  logic [7:0]             snp_rsp_valid;
  logic [7:0]             snp_rsp_ready;
  logic [8*SNP_RSP_W-1:0] snp_rsp_data;
  logic [7:0]             rd_valid;
  logic [8*3-1:0]         rd_id;
  logic [8*31-1:0]        rd_line;
  logic [7:0]             rd_credit;
  logic [7:0]             fill_valid;
  logic [8*3-1:0]         fill_id;
  logic [7:0]             fill_beat;
  logic [8*256-1:0]       fill_data;
  logic [7:0]             wb_valid;
  logic [8*3-1:0]         wb_id;
  logic [7:0]             wb_beat;
  logic [8*31-1:0]        wb_line;
  logic [8*256-1:0]       wb_data;
  logic [8*4-1:0]         wb_poison;
  logic [7:0]             wb_credit;
  logic [7:0]             wb_ack;
  logic [8*3-1:0]         wb_ack_id;
  logic [7:0]             cmd_valid;
  logic [7:0]             cmd_ready;
  logic [5:0]             cmd_op;
  logic [5:0]             cmd_range;
  logic [5:0]             cmd_way;
  logic [7:0]             ctl_done;
  logic [63:0]            ctl_march_fail;
  logic [63:0]            quarantine;
  logic [63:0]            slice_qmask;
  logic [7:0]             err_valid;
  logic [8*3-1:0]         err_kind;
  logic [8*3-1:0]         err_way;
  logic [8*6-1:0]         err_set;

  // ---------------------------------------------------------------------------
  // slices

  l2_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .cl_req_valid     (req_valid[0]),
    .cl_req_ready     (req_ready[0]),
    .cl_req_id        (req_data[0*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[0*REQ_W+320]),
    .cl_req_line      (req_data[0*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[0*REQ_W+288]),
    .cl_req_wdata     (req_data[0*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[0*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[0]),
    .cl_rsp_ready     (rsp_ready[0]),
    .cl_rsp_id        (rsp_data[0*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[0*RSP_W+258]),
    .cl_rsp_data      (rsp_data[0*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[0*RSP_W+257]),
    .cl_rsp_test      (rsp_data[0*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[0]),
    .cl_snp_req_ready (snp_ready[0]),
    .cl_snp_req_id    (snp_data[0*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[0*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[0*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[0]),
    .cl_snp_rsp_ready (snp_rsp_ready[0]),
    .cl_snp_rsp_id    (snp_rsp_data[0*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[0*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[0*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[0]),
    .mem_rd_id        (rd_id[0*3 +: 3]),
    .mem_rd_line      (rd_line[0*31 +: 31]),
    .mem_rd_credit    (rd_credit[0]),
    .mem_fill_valid   (fill_valid[0]),
    .mem_fill_id      (fill_id[0*3 +: 3]),
    .mem_fill_beat    (fill_beat[0]),
    .mem_fill_data    (fill_data[0*256 +: 256]),
    .mem_wb_valid     (wb_valid[0]),
    .mem_wb_id        (wb_id[0*3 +: 3]),
    .mem_wb_beat      (wb_beat[0]),
    .mem_wb_line      (wb_line[0*31 +: 31]),
    .mem_wb_data      (wb_data[0*256 +: 256]),
    .mem_wb_poison    (wb_poison[0*4 +: 4]),
    .mem_wb_credit    (wb_credit[0]),
    .mem_wb_ack       (wb_ack[0]),
    .mem_wb_ack_id    (wb_ack_id[0*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[0]),
    .ctl_cmd_ready    (cmd_ready[0]),
    .ctl_cmd_op       (cmd_op[2:0]),
    .ctl_cmd_range    (cmd_range[2:0]),
    .ctl_cmd_way      (cmd_way[2:0]),
    .ctl_done         (ctl_done[0]),
    .ctl_march_fail   (ctl_march_fail[0*8 +: 8]),
    .ctl_qmask        (slice_qmask[0*8 +: 8]),
    .ctl_err_valid    (err_valid[0]),
    .ctl_err_kind     (err_kind[0*3 +: 3]),
    .ctl_err_way      (err_way[0*3 +: 3]),
    .ctl_err_set      (err_set[0*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:0]),
    .scan_out         (scan_out[19:0])
  );

  l2_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .cl_req_valid     (req_valid[1]),
    .cl_req_ready     (req_ready[1]),
    .cl_req_id        (req_data[1*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[1*REQ_W+320]),
    .cl_req_line      (req_data[1*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[1*REQ_W+288]),
    .cl_req_wdata     (req_data[1*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[1*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[1]),
    .cl_rsp_ready     (rsp_ready[1]),
    .cl_rsp_id        (rsp_data[1*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[1*RSP_W+258]),
    .cl_rsp_data      (rsp_data[1*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[1*RSP_W+257]),
    .cl_rsp_test      (rsp_data[1*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[1]),
    .cl_snp_req_ready (snp_ready[1]),
    .cl_snp_req_id    (snp_data[1*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[1*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[1*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[1]),
    .cl_snp_rsp_ready (snp_rsp_ready[1]),
    .cl_snp_rsp_id    (snp_rsp_data[1*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[1*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[1*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[1]),
    .mem_rd_id        (rd_id[1*3 +: 3]),
    .mem_rd_line      (rd_line[1*31 +: 31]),
    .mem_rd_credit    (rd_credit[1]),
    .mem_fill_valid   (fill_valid[1]),
    .mem_fill_id      (fill_id[1*3 +: 3]),
    .mem_fill_beat    (fill_beat[1]),
    .mem_fill_data    (fill_data[1*256 +: 256]),
    .mem_wb_valid     (wb_valid[1]),
    .mem_wb_id        (wb_id[1*3 +: 3]),
    .mem_wb_beat      (wb_beat[1]),
    .mem_wb_line      (wb_line[1*31 +: 31]),
    .mem_wb_data      (wb_data[1*256 +: 256]),
    .mem_wb_poison    (wb_poison[1*4 +: 4]),
    .mem_wb_credit    (wb_credit[1]),
    .mem_wb_ack       (wb_ack[1]),
    .mem_wb_ack_id    (wb_ack_id[1*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[1]),
    .ctl_cmd_ready    (cmd_ready[1]),
    .ctl_cmd_op       (cmd_op[2:0]),
    .ctl_cmd_range    (cmd_range[2:0]),
    .ctl_cmd_way      (cmd_way[2:0]),
    .ctl_done         (ctl_done[1]),
    .ctl_march_fail   (ctl_march_fail[1*8 +: 8]),
    .ctl_qmask        (slice_qmask[1*8 +: 8]),
    .ctl_err_valid    (err_valid[1]),
    .ctl_err_kind     (err_kind[1*3 +: 3]),
    .ctl_err_way      (err_way[1*3 +: 3]),
    .ctl_err_set      (err_set[1*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:20]),
    .scan_out         (scan_out[39:20])
  );

  l2_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .cl_req_valid     (req_valid[2]),
    .cl_req_ready     (req_ready[2]),
    .cl_req_id        (req_data[2*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[2*REQ_W+320]),
    .cl_req_line      (req_data[2*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[2*REQ_W+288]),
    .cl_req_wdata     (req_data[2*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[2*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[2]),
    .cl_rsp_ready     (rsp_ready[2]),
    .cl_rsp_id        (rsp_data[2*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[2*RSP_W+258]),
    .cl_rsp_data      (rsp_data[2*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[2*RSP_W+257]),
    .cl_rsp_test      (rsp_data[2*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[2]),
    .cl_snp_req_ready (snp_ready[2]),
    .cl_snp_req_id    (snp_data[2*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[2*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[2*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[2]),
    .cl_snp_rsp_ready (snp_rsp_ready[2]),
    .cl_snp_rsp_id    (snp_rsp_data[2*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[2*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[2*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[2]),
    .mem_rd_id        (rd_id[2*3 +: 3]),
    .mem_rd_line      (rd_line[2*31 +: 31]),
    .mem_rd_credit    (rd_credit[2]),
    .mem_fill_valid   (fill_valid[2]),
    .mem_fill_id      (fill_id[2*3 +: 3]),
    .mem_fill_beat    (fill_beat[2]),
    .mem_fill_data    (fill_data[2*256 +: 256]),
    .mem_wb_valid     (wb_valid[2]),
    .mem_wb_id        (wb_id[2*3 +: 3]),
    .mem_wb_beat      (wb_beat[2]),
    .mem_wb_line      (wb_line[2*31 +: 31]),
    .mem_wb_data      (wb_data[2*256 +: 256]),
    .mem_wb_poison    (wb_poison[2*4 +: 4]),
    .mem_wb_credit    (wb_credit[2]),
    .mem_wb_ack       (wb_ack[2]),
    .mem_wb_ack_id    (wb_ack_id[2*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[2]),
    .ctl_cmd_ready    (cmd_ready[2]),
    .ctl_cmd_op       (cmd_op[2:0]),
    .ctl_cmd_range    (cmd_range[2:0]),
    .ctl_cmd_way      (cmd_way[2:0]),
    .ctl_done         (ctl_done[2]),
    .ctl_march_fail   (ctl_march_fail[2*8 +: 8]),
    .ctl_qmask        (slice_qmask[2*8 +: 8]),
    .ctl_err_valid    (err_valid[2]),
    .ctl_err_kind     (err_kind[2*3 +: 3]),
    .ctl_err_way      (err_way[2*3 +: 3]),
    .ctl_err_set      (err_set[2*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[59:40]),
    .scan_out         (scan_out[59:40])
  );

  l2_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .cl_req_valid     (req_valid[3]),
    .cl_req_ready     (req_ready[3]),
    .cl_req_id        (req_data[3*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[3*REQ_W+320]),
    .cl_req_line      (req_data[3*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[3*REQ_W+288]),
    .cl_req_wdata     (req_data[3*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[3*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[3]),
    .cl_rsp_ready     (rsp_ready[3]),
    .cl_rsp_id        (rsp_data[3*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[3*RSP_W+258]),
    .cl_rsp_data      (rsp_data[3*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[3*RSP_W+257]),
    .cl_rsp_test      (rsp_data[3*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[3]),
    .cl_snp_req_ready (snp_ready[3]),
    .cl_snp_req_id    (snp_data[3*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[3*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[3*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[3]),
    .cl_snp_rsp_ready (snp_rsp_ready[3]),
    .cl_snp_rsp_id    (snp_rsp_data[3*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[3*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[3*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[3]),
    .mem_rd_id        (rd_id[3*3 +: 3]),
    .mem_rd_line      (rd_line[3*31 +: 31]),
    .mem_rd_credit    (rd_credit[3]),
    .mem_fill_valid   (fill_valid[3]),
    .mem_fill_id      (fill_id[3*3 +: 3]),
    .mem_fill_beat    (fill_beat[3]),
    .mem_fill_data    (fill_data[3*256 +: 256]),
    .mem_wb_valid     (wb_valid[3]),
    .mem_wb_id        (wb_id[3*3 +: 3]),
    .mem_wb_beat      (wb_beat[3]),
    .mem_wb_line      (wb_line[3*31 +: 31]),
    .mem_wb_data      (wb_data[3*256 +: 256]),
    .mem_wb_poison    (wb_poison[3*4 +: 4]),
    .mem_wb_credit    (wb_credit[3]),
    .mem_wb_ack       (wb_ack[3]),
    .mem_wb_ack_id    (wb_ack_id[3*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[3]),
    .ctl_cmd_ready    (cmd_ready[3]),
    .ctl_cmd_op       (cmd_op[2:0]),
    .ctl_cmd_range    (cmd_range[2:0]),
    .ctl_cmd_way      (cmd_way[2:0]),
    .ctl_done         (ctl_done[3]),
    .ctl_march_fail   (ctl_march_fail[3*8 +: 8]),
    .ctl_qmask        (slice_qmask[3*8 +: 8]),
    .ctl_err_valid    (err_valid[3]),
    .ctl_err_kind     (err_kind[3*3 +: 3]),
    .ctl_err_way      (err_way[3*3 +: 3]),
    .ctl_err_set      (err_set[3*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[79:60]),
    .scan_out         (scan_out[79:60])
  );

  l2_slice u_slice4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .cl_req_valid     (req_valid[4]),
    .cl_req_ready     (req_ready[4]),
    .cl_req_id        (req_data[4*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[4*REQ_W+320]),
    .cl_req_line      (req_data[4*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[4*REQ_W+288]),
    .cl_req_wdata     (req_data[4*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[4*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[4]),
    .cl_rsp_ready     (rsp_ready[4]),
    .cl_rsp_id        (rsp_data[4*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[4*RSP_W+258]),
    .cl_rsp_data      (rsp_data[4*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[4*RSP_W+257]),
    .cl_rsp_test      (rsp_data[4*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[4]),
    .cl_snp_req_ready (snp_ready[4]),
    .cl_snp_req_id    (snp_data[4*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[4*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[4*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[4]),
    .cl_snp_rsp_ready (snp_rsp_ready[4]),
    .cl_snp_rsp_id    (snp_rsp_data[4*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[4*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[4*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[4]),
    .mem_rd_id        (rd_id[4*3 +: 3]),
    .mem_rd_line      (rd_line[4*31 +: 31]),
    .mem_rd_credit    (rd_credit[4]),
    .mem_fill_valid   (fill_valid[4]),
    .mem_fill_id      (fill_id[4*3 +: 3]),
    .mem_fill_beat    (fill_beat[4]),
    .mem_fill_data    (fill_data[4*256 +: 256]),
    .mem_wb_valid     (wb_valid[4]),
    .mem_wb_id        (wb_id[4*3 +: 3]),
    .mem_wb_beat      (wb_beat[4]),
    .mem_wb_line      (wb_line[4*31 +: 31]),
    .mem_wb_data      (wb_data[4*256 +: 256]),
    .mem_wb_poison    (wb_poison[4*4 +: 4]),
    .mem_wb_credit    (wb_credit[4]),
    .mem_wb_ack       (wb_ack[4]),
    .mem_wb_ack_id    (wb_ack_id[4*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[4]),
    .ctl_cmd_ready    (cmd_ready[4]),
    .ctl_cmd_op       (cmd_op[5:3]),
    .ctl_cmd_range    (cmd_range[5:3]),
    .ctl_cmd_way      (cmd_way[5:3]),
    .ctl_done         (ctl_done[4]),
    .ctl_march_fail   (ctl_march_fail[4*8 +: 8]),
    .ctl_qmask        (slice_qmask[4*8 +: 8]),
    .ctl_err_valid    (err_valid[4]),
    .ctl_err_kind     (err_kind[4*3 +: 3]),
    .ctl_err_way      (err_way[4*3 +: 3]),
    .ctl_err_set      (err_set[4*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[99:80]),
    .scan_out         (scan_out[99:80])
  );

  l2_slice u_slice5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .cl_req_valid     (req_valid[5]),
    .cl_req_ready     (req_ready[5]),
    .cl_req_id        (req_data[5*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[5*REQ_W+320]),
    .cl_req_line      (req_data[5*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[5*REQ_W+288]),
    .cl_req_wdata     (req_data[5*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[5*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[5]),
    .cl_rsp_ready     (rsp_ready[5]),
    .cl_rsp_id        (rsp_data[5*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[5*RSP_W+258]),
    .cl_rsp_data      (rsp_data[5*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[5*RSP_W+257]),
    .cl_rsp_test      (rsp_data[5*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[5]),
    .cl_snp_req_ready (snp_ready[5]),
    .cl_snp_req_id    (snp_data[5*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[5*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[5*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[5]),
    .cl_snp_rsp_ready (snp_rsp_ready[5]),
    .cl_snp_rsp_id    (snp_rsp_data[5*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[5*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[5*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[5]),
    .mem_rd_id        (rd_id[5*3 +: 3]),
    .mem_rd_line      (rd_line[5*31 +: 31]),
    .mem_rd_credit    (rd_credit[5]),
    .mem_fill_valid   (fill_valid[5]),
    .mem_fill_id      (fill_id[5*3 +: 3]),
    .mem_fill_beat    (fill_beat[5]),
    .mem_fill_data    (fill_data[5*256 +: 256]),
    .mem_wb_valid     (wb_valid[5]),
    .mem_wb_id        (wb_id[5*3 +: 3]),
    .mem_wb_beat      (wb_beat[5]),
    .mem_wb_line      (wb_line[5*31 +: 31]),
    .mem_wb_data      (wb_data[5*256 +: 256]),
    .mem_wb_poison    (wb_poison[5*4 +: 4]),
    .mem_wb_credit    (wb_credit[5]),
    .mem_wb_ack       (wb_ack[5]),
    .mem_wb_ack_id    (wb_ack_id[5*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[5]),
    .ctl_cmd_ready    (cmd_ready[5]),
    .ctl_cmd_op       (cmd_op[5:3]),
    .ctl_cmd_range    (cmd_range[5:3]),
    .ctl_cmd_way      (cmd_way[5:3]),
    .ctl_done         (ctl_done[5]),
    .ctl_march_fail   (ctl_march_fail[5*8 +: 8]),
    .ctl_qmask        (slice_qmask[5*8 +: 8]),
    .ctl_err_valid    (err_valid[5]),
    .ctl_err_kind     (err_kind[5*3 +: 3]),
    .ctl_err_way      (err_way[5*3 +: 3]),
    .ctl_err_set      (err_set[5*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[119:100]),
    .scan_out         (scan_out[119:100])
  );

  l2_slice u_slice6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .cl_req_valid     (req_valid[6]),
    .cl_req_ready     (req_ready[6]),
    .cl_req_id        (req_data[6*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[6*REQ_W+320]),
    .cl_req_line      (req_data[6*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[6*REQ_W+288]),
    .cl_req_wdata     (req_data[6*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[6*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[6]),
    .cl_rsp_ready     (rsp_ready[6]),
    .cl_rsp_id        (rsp_data[6*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[6*RSP_W+258]),
    .cl_rsp_data      (rsp_data[6*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[6*RSP_W+257]),
    .cl_rsp_test      (rsp_data[6*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[6]),
    .cl_snp_req_ready (snp_ready[6]),
    .cl_snp_req_id    (snp_data[6*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[6*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[6*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[6]),
    .cl_snp_rsp_ready (snp_rsp_ready[6]),
    .cl_snp_rsp_id    (snp_rsp_data[6*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[6*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[6*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[6]),
    .mem_rd_id        (rd_id[6*3 +: 3]),
    .mem_rd_line      (rd_line[6*31 +: 31]),
    .mem_rd_credit    (rd_credit[6]),
    .mem_fill_valid   (fill_valid[6]),
    .mem_fill_id      (fill_id[6*3 +: 3]),
    .mem_fill_beat    (fill_beat[6]),
    .mem_fill_data    (fill_data[6*256 +: 256]),
    .mem_wb_valid     (wb_valid[6]),
    .mem_wb_id        (wb_id[6*3 +: 3]),
    .mem_wb_beat      (wb_beat[6]),
    .mem_wb_line      (wb_line[6*31 +: 31]),
    .mem_wb_data      (wb_data[6*256 +: 256]),
    .mem_wb_poison    (wb_poison[6*4 +: 4]),
    .mem_wb_credit    (wb_credit[6]),
    .mem_wb_ack       (wb_ack[6]),
    .mem_wb_ack_id    (wb_ack_id[6*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[6]),
    .ctl_cmd_ready    (cmd_ready[6]),
    .ctl_cmd_op       (cmd_op[5:3]),
    .ctl_cmd_range    (cmd_range[5:3]),
    .ctl_cmd_way      (cmd_way[5:3]),
    .ctl_done         (ctl_done[6]),
    .ctl_march_fail   (ctl_march_fail[6*8 +: 8]),
    .ctl_qmask        (slice_qmask[6*8 +: 8]),
    .ctl_err_valid    (err_valid[6]),
    .ctl_err_kind     (err_kind[6*3 +: 3]),
    .ctl_err_way      (err_way[6*3 +: 3]),
    .ctl_err_set      (err_set[6*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[139:120]),
    .scan_out         (scan_out[139:120])
  );

  l2_slice u_slice7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .cl_req_valid     (req_valid[7]),
    .cl_req_ready     (req_ready[7]),
    .cl_req_id        (req_data[7*REQ_W+321 +: 6]),
    .cl_req_write     (req_data[7*REQ_W+320]),
    .cl_req_line      (req_data[7*REQ_W+289 +: 31]),
    .cl_req_beat      (req_data[7*REQ_W+288]),
    .cl_req_wdata     (req_data[7*REQ_W+32 +: 256]),
    .cl_req_wstrb     (req_data[7*REQ_W +: 32]),
    .cl_rsp_valid     (rsp_valid[7]),
    .cl_rsp_ready     (rsp_ready[7]),
    .cl_rsp_id        (rsp_data[7*RSP_W+259 +: 6]),
    .cl_rsp_beat      (rsp_data[7*RSP_W+258]),
    .cl_rsp_data      (rsp_data[7*RSP_W +: 256]),
    .cl_rsp_error     (rsp_data[7*RSP_W+257]),
    .cl_rsp_test      (rsp_data[7*RSP_W+256]),
    .cl_snp_req_valid (snp_valid[7]),
    .cl_snp_req_ready (snp_ready[7]),
    .cl_snp_req_id    (snp_data[7*SNP_W+32 +: 4]),
    .cl_snp_req_line  (snp_data[7*SNP_W+1 +: 31]),
    .cl_snp_req_inv   (snp_data[7*SNP_W]),
    .cl_snp_rsp_valid (snp_rsp_valid[7]),
    .cl_snp_rsp_ready (snp_rsp_ready[7]),
    .cl_snp_rsp_id    (snp_rsp_data[7*SNP_RSP_W+2 +: 4]),
    .cl_snp_rsp_hit   (snp_rsp_data[7*SNP_RSP_W+1]),
    .cl_snp_rsp_dirty (snp_rsp_data[7*SNP_RSP_W]),
    .mem_rd_valid     (rd_valid[7]),
    .mem_rd_id        (rd_id[7*3 +: 3]),
    .mem_rd_line      (rd_line[7*31 +: 31]),
    .mem_rd_credit    (rd_credit[7]),
    .mem_fill_valid   (fill_valid[7]),
    .mem_fill_id      (fill_id[7*3 +: 3]),
    .mem_fill_beat    (fill_beat[7]),
    .mem_fill_data    (fill_data[7*256 +: 256]),
    .mem_wb_valid     (wb_valid[7]),
    .mem_wb_id        (wb_id[7*3 +: 3]),
    .mem_wb_beat      (wb_beat[7]),
    .mem_wb_line      (wb_line[7*31 +: 31]),
    .mem_wb_data      (wb_data[7*256 +: 256]),
    .mem_wb_poison    (wb_poison[7*4 +: 4]),
    .mem_wb_credit    (wb_credit[7]),
    .mem_wb_ack       (wb_ack[7]),
    .mem_wb_ack_id    (wb_ack_id[7*3 +: 3]),
    .ctl_cmd_valid    (cmd_valid[7]),
    .ctl_cmd_ready    (cmd_ready[7]),
    .ctl_cmd_op       (cmd_op[5:3]),
    .ctl_cmd_range    (cmd_range[5:3]),
    .ctl_cmd_way      (cmd_way[5:3]),
    .ctl_done         (ctl_done[7]),
    .ctl_march_fail   (ctl_march_fail[7*8 +: 8]),
    .ctl_qmask        (slice_qmask[7*8 +: 8]),
    .ctl_err_valid    (err_valid[7]),
    .ctl_err_kind     (err_kind[7*3 +: 3]),
    .ctl_err_way      (err_way[7*3 +: 3]),
    .ctl_err_set      (err_set[7*6 +: 6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[159:140]),
    .scan_out         (scan_out[159:140])
  );

  // The top's own chains are stitched after the floorplan.
  assign scan_out[191:160] = 32'd0;

  // ---------------------------------------------------------------------------
  // request and snoop spines

  logic init_done;
  logic prod_busy;
  logic req_enable;

  assign req_enable = init_done && !prod_busy;

  logic [7:0]  req_accepting;
  logic [23:0] req_accepted;
  logic [7:0]  req_delivering;
  logic [23:0] req_delivered;
  logic [7:0]  snp_accepting;
  logic [23:0] snp_accepted;
  logic [7:0]  snp_delivering;
  logic [23:0] snp_delivered;

  // The two spines hold each slice's requests and snoops in the order of the ports,
  // and a request goes first when both are accepted on the same edge.
  l2_req_spine #(
    .WIDTH           (REQ_W),
    .AFTER_SAME_EDGE (1'b0),
    .ENTRIES         (4)
  ) u_req_spine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (req_enable),
    .in_valid         (cl_req_valid),
    .in_slice         (cl_req_addr[8:6]),
    .in_data          ({cl_req_id, cl_req_write, cl_req_addr[39:15], cl_req_addr[14:9], cl_req_addr[5],
                       cl_req_wdata, cl_req_wstrb}),
    .in_ready         (cl_req_ready),
    .slice_valid      (req_valid),
    .slice_data       (req_data),
    .slice_ready      (req_ready),
    .accepting        (req_accepting),
    .accepted         (req_accepted),
    .delivering       (req_delivering),
    .delivered        (req_delivered),
    .other_accepting  (snp_accepting),
    .other_accepted   (snp_accepted),
    .other_delivering (snp_delivering),
    .other_delivered  (snp_delivered)
  );

  // The snoop address is the line address [39:6], so the slice bits are its lowest three.
  l2_req_spine #(
    .WIDTH           (SNP_W),
    .AFTER_SAME_EDGE (1'b1),
    .ENTRIES         (4)
  ) u_snp_spine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (init_done),
    .in_valid         (cl_snp_req_valid),
    .in_slice         (cl_snp_req_addr[2:0]),
    .in_data          ({cl_snp_req_id, cl_snp_req_addr[33:3], cl_snp_req_inv}),
    .in_ready         (cl_snp_req_ready),
    .slice_valid      (snp_valid),
    .slice_data       (snp_data),
    .slice_ready      (snp_ready),
    .accepting        (snp_accepting),
    .accepted         (snp_accepted),
    .delivering       (snp_delivering),
    .delivered        (snp_delivered),
    .other_accepting  (req_accepting),
    .other_accepted   (req_accepted),
    .other_delivering (req_delivering),
    .other_delivered  (req_delivered)
  );

  // ---------------------------------------------------------------------------
  // response spines

  // Beat 0 of a read keeps the grant for beat 1. Test beats hold nothing, and a
  // slice in production test does not wait for ready, so a test beat that meets a
  // busy chain is dropped there.
  for (genvar slice = 0; slice < 8; slice++) begin : g_rsp_hold
    assign rsp_hold[slice] = !rsp_data[slice*RSP_W+258] && !rsp_data[slice*RSP_W+256];
  end

  l2_merge_spine #(
    .WIDTH (RSP_W)
  ) u_rsp_spine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_valid),
    .in_hold   (rsp_hold),
    .in_data   (rsp_data),
    .in_ready  (rsp_ready),
    .out_valid (cl_rsp_valid),
    .out_data  ({cl_rsp_id, cl_rsp_beat, cl_rsp_error, cl_rsp_test, cl_rsp_data}),
    .out_ready (cl_rsp_ready)
  );

  l2_merge_spine #(
    .WIDTH (SNP_RSP_W)
  ) u_snp_rsp_spine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (snp_rsp_valid),
    .in_hold   (8'd0),
    .in_data   (snp_rsp_data),
    .in_ready  (snp_rsp_ready),
    .out_valid (cl_snp_rsp_valid),
    .out_data  ({cl_snp_rsp_id, cl_snp_rsp_hit, cl_snp_rsp_dirty}),
    .out_ready (cl_snp_rsp_ready)
  );

  // ---------------------------------------------------------------------------
  // fill and write-back spine

  l2_mem_spine u_mem_spine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slice_rd_valid   (rd_valid),
    .slice_rd_id      (rd_id),
    .slice_rd_line    (rd_line),
    .slice_rd_credit  (rd_credit),
    .slice_fill_valid (fill_valid),
    .slice_fill_id    (fill_id),
    .slice_fill_beat  (fill_beat),
    .slice_fill_data  (fill_data),
    .slice_wb_valid   (wb_valid),
    .slice_wb_id      (wb_id),
    .slice_wb_beat    (wb_beat),
    .slice_wb_line    (wb_line),
    .slice_wb_data    (wb_data),
    .slice_wb_poison  (wb_poison),
    .slice_wb_credit  (wb_credit),
    .slice_wb_ack     (wb_ack),
    .slice_wb_ack_id  (wb_ack_id),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_credit    (mem_rd_credit),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .mem_wb_valid     (mem_wb_valid),
    .mem_wb_id        (mem_wb_id),
    .mem_wb_beat      (mem_wb_beat),
    .mem_wb_addr      (mem_wb_addr),
    .mem_wb_data      (mem_wb_data),
    .mem_wb_poison    (mem_wb_poison),
    .mem_wb_credit    (mem_wb_credit),
    .mem_wb_ack       (mem_wb_ack),
    .mem_wb_ack_id    (mem_wb_ack_id)
  );

  // ---------------------------------------------------------------------------
  // scheduler, error log and registers

  logic        sched_enable;
  logic [31:0] sched_gap;
  logic [7:0]  err_threshold;
  logic        prod_start;
  logic        log_clear;
  logic [63:0] quarantine_write;
  logic        event_pop;
  logic [5:0]  count_index;
  logic [7:0]  count_value;
  logic [31:0] event_head;
  logic [15:0] dropped_fills;
  logic [15:0] lost_events;
  logic [63:0] threshold_hit;
  logic [63:0] march_fail;
  logic        sched_busy;
  logic [2:0]  sched_slice;
  logic [2:0]  sched_range;
  logic        prod_done;

  l2_sched u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sched_enable     (sched_enable),
    .sched_gap        (sched_gap),
    .prod_start       (prod_start),
    .quarantine_write (quarantine_write),
    .threshold_hit    (threshold_hit),
    .quarantine       (quarantine),
    .march_fail       (march_fail),
    .sched_busy       (sched_busy),
    .sched_slice      (sched_slice),
    .sched_range      (sched_range),
    .prod_busy        (prod_busy),
    .prod_done        (prod_done),
    .init_done        (init_done),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_range        (cmd_range),
    .cmd_way          (cmd_way),
    .slice_qmask      (slice_qmask),
    .slice_done       (ctl_done),
    .slice_march_fail (ctl_march_fail)
  );

  l2_err_log u_err_log (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (log_clear),
    .threshold         (err_threshold),
    .slice_event_valid (err_valid),
    .slice_event_kind  (err_kind),
    .slice_event_way   (err_way),
    .slice_event_set   (err_set),
    .count_index       (count_index),
    .count_value       (count_value),
    .event_pop         (event_pop),
    .event_head        (event_head),
    .dropped_fills     (dropped_fills),
    .lost_events       (lost_events),
    .threshold_hit     (threshold_hit)
  );

  logic        access_request;
  logic [9:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        core_ready;
  logic        core_up;

  // The core reset reaches the AHB side only as core_ready, which the register file
  // keeps low until the AHB side has seen it low here, so a short reset is never missed.
  l2_sync u_core_up (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  l2_reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_request   (access_request),
    .access_index     (access_index),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .core_ready       (core_ready),
    .core_up          (core_up),
    .sched_enable     (sched_enable),
    .sched_gap        (sched_gap),
    .err_threshold    (err_threshold),
    .prod_start       (prod_start),
    .log_clear        (log_clear),
    .quarantine_write (quarantine_write),
    .event_pop        (event_pop),
    .count_index      (count_index),
    .sched_busy       (sched_busy),
    .sched_slice      (sched_slice),
    .sched_range      (sched_range),
    .prod_busy        (prod_busy),
    .prod_done        (prod_done),
    .init_done        (init_done),
    .quarantine       (quarantine),
    .march_fail       (march_fail),
    .event_head       (event_head),
    .dropped_fills    (dropped_fills),
    .lost_events      (lost_events),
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
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .access_request (access_request),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

endmodule
