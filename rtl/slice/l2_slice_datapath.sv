// Data stage, read return and responses of the slice
//
// The data and check macros are addressed and written from s2. A read's two beats
// come back north, get their syndromes one edge ahead of the correction and go to
// the response queue or back to a line buffer. The unit also keeps the response
// reservations, queues the snoop responses and gathers the error events.

module l2_slice_datapath
  import l2_pkg::*;
  import l2_slice_pkg::*;
#(
  parameter int LINE_BUFFERS = 2,
  parameter int RSP_BEATS = 7,
  parameter int SNOOP_ENTRIES = 4,
  parameter type index_t = logic,
  parameter type stage_t = logic,
  parameter type late_t = logic
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               cl_rsp_ready,
  input  logic                               cl_snp_rsp_ready,
  input  logic                               scan_en,
  input  logic                               prodtest_active,
  input  logic [7:0]                         poison_effective [LINE_BUFFERS],
  input  logic [511:0]                       buffer_data [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0]            snoop_waiting,
  input  logic [3:0]                         snoop_owner [LINE_BUFFERS],
  input  logic                               s1_valid,
  input  op_t                                s1_kind,
  input  logic [5:0]                         s1_set,
  input  logic [5:0]                         s1_id,
  input  stage_t                             s2,
  input  late_t                              s3,
  input  op_t                                issue_kind,
  input  logic                               issue_response,
  input  logic                               tag_event_valid,
  input  logic [2:0]                         tag_event_kind,
  input  logic [2:0]                         tag_event_way,
  input  logic                               state_event_valid,
  input  logic [2:0]                         state_event_kind,
  input  logic [2:0]                         state_event_way,
  input  logic                               lookup,
  input  logic                               rsp_release,
  input  logic                               snoop_reply,
  input  logic                               snoop_reply_hit,
  input  logic                               snoop_settled,
  input  logic [127:0]                       data_rdata_b0_h0,
  input  logic [127:0]                       data_rdata_b0_h1,
  input  logic [127:0]                       data_rdata_b1_h0,
  input  logic [127:0]                       data_rdata_b1_h1,
  input  logic [127:0]                       data_rdata_b2_h0,
  input  logic [127:0]                       data_rdata_b2_h1,
  input  logic [127:0]                       data_rdata_b3_h0,
  input  logic [127:0]                       data_rdata_b3_h1,
  input  logic [63:0]                        check_rdata_h0,
  input  logic [63:0]                        check_rdata_h1,
  input  index_t                             ack_index,
  input  logic                               fill_drop,
  input  logic                               ack_accept,
  output logic                               cl_rsp_valid,
  output logic [5:0]                         cl_rsp_id,
  output logic                               cl_rsp_beat,
  output logic [255:0]                       cl_rsp_data,
  output logic                               cl_rsp_error,
  output logic                               cl_rsp_test,
  output logic                               cl_snp_rsp_valid,
  output logic [3:0]                         cl_snp_rsp_id,
  output logic                               cl_snp_rsp_hit,
  output logic                               cl_snp_rsp_dirty,
  output logic                               ctl_err_valid,
  output logic [2:0]                         ctl_err_kind,
  output logic [2:0]                         ctl_err_way,
  output logic [5:0]                         ctl_err_set,
  output logic [3:0]                         rsp_count,
  output logic [2:0]                         snoop_pending,
  output logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoop_count,
  output logic [7:0]                         data_addr,
  output logic [1:0]                         half_enable,
  output logic [127:0]                       data_wdata [4],
  output logic [63:0]                        check_wdata,
  output logic                               return0_valid,
  output index_t                             return0_target,
  output logic [255:0]                       return0_data,
  output logic [3:0]                         return0_double,
  output logic                               return1_valid,
  output index_t                             return1_target,
  output logic [255:0]                       return1_data,
  output logic [3:0]                         return1_double
);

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
  // data stage

  logic [511:0] write_line;
  logic [127:0] march_pattern_data;
  logic         data_access;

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
  logic [511:0]            data_rdata_h0;
  logic [511:0]            data_rdata_h1;

  assign data_rdata_h0 = {data_rdata_b3_h0, data_rdata_b2_h0, data_rdata_b1_h0, data_rdata_b0_h0};
  assign data_rdata_h1 = {data_rdata_b3_h1, data_rdata_b2_h1, data_rdata_b1_h1, data_rdata_b0_h1};
  return_t                 s4;
  return_t                 s5;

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
  // snoop responses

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

endmodule
