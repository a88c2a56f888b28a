// Ports of l2_slice with every output low, but cl_req_ready comes from a flop
// that no reset reaches.
module l2_slice (clk, rst_n, cl_req_valid, cl_req_ready, cl_req_id, cl_req_write, cl_req_line,
    cl_req_beat, cl_req_wdata, cl_req_wstrb, cl_rsp_valid, cl_rsp_ready, cl_rsp_id, cl_rsp_beat,
    cl_rsp_data, cl_rsp_error, cl_rsp_test, cl_snp_req_valid, cl_snp_req_ready, cl_snp_req_id,
    cl_snp_req_line, cl_snp_req_inv, cl_snp_rsp_valid, cl_snp_rsp_ready, cl_snp_rsp_id,
    cl_snp_rsp_hit, cl_snp_rsp_dirty, mem_rd_valid, mem_rd_id, mem_rd_line, mem_rd_credit,
    mem_fill_valid, mem_fill_id, mem_fill_beat, mem_fill_data, mem_wb_valid, mem_wb_id, mem_wb_beat,
    mem_wb_line, mem_wb_data, mem_wb_poison, mem_wb_credit, mem_wb_ack, mem_wb_ack_id,
    ctl_cmd_valid, ctl_cmd_ready, ctl_cmd_op, ctl_cmd_range, ctl_cmd_way, ctl_done, ctl_march_fail,
    ctl_qmask, ctl_err_valid, ctl_err_kind, ctl_err_way, ctl_err_set, scan_en, test_mode, scan_in,
    scan_out);
 input clk;
 input rst_n;
 input cl_req_valid;
 output cl_req_ready;
 input [5:0] cl_req_id;
 input cl_req_write;
 input [30:0] cl_req_line;
 input cl_req_beat;
 input [255:0] cl_req_wdata;
 input [31:0] cl_req_wstrb;
 output cl_rsp_valid;
 input cl_rsp_ready;
 output [5:0] cl_rsp_id;
 output cl_rsp_beat;
 output [255:0] cl_rsp_data;
 output cl_rsp_error;
 output cl_rsp_test;
 input cl_snp_req_valid;
 output cl_snp_req_ready;
 input [3:0] cl_snp_req_id;
 input [30:0] cl_snp_req_line;
 input cl_snp_req_inv;
 output cl_snp_rsp_valid;
 input cl_snp_rsp_ready;
 output [3:0] cl_snp_rsp_id;
 output cl_snp_rsp_hit;
 output cl_snp_rsp_dirty;
 output mem_rd_valid;
 output [2:0] mem_rd_id;
 output [30:0] mem_rd_line;
 input mem_rd_credit;
 input mem_fill_valid;
 input [2:0] mem_fill_id;
 input mem_fill_beat;
 input [255:0] mem_fill_data;
 output mem_wb_valid;
 output [2:0] mem_wb_id;
 output mem_wb_beat;
 output [30:0] mem_wb_line;
 output [255:0] mem_wb_data;
 output [3:0] mem_wb_poison;
 input mem_wb_credit;
 input mem_wb_ack;
 input [2:0] mem_wb_ack_id;
 input ctl_cmd_valid;
 output ctl_cmd_ready;
 input [2:0] ctl_cmd_op;
 input [2:0] ctl_cmd_range;
 input [2:0] ctl_cmd_way;
 output ctl_done;
 output [7:0] ctl_march_fail;
 input [7:0] ctl_qmask;
 output ctl_err_valid;
 output [2:0] ctl_err_kind;
 output [2:0] ctl_err_way;
 output [5:0] ctl_err_set;
 input scan_en;
 input test_mode;
 input [19:0] scan_in;
 output [19:0] scan_out;

 wire low;
 wire ready_d;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 assign cl_rsp_valid = low;
 assign cl_rsp_id = {6{low}};
 assign cl_rsp_beat = low;
 assign cl_rsp_data = {256{low}};
 assign cl_rsp_error = low;
 assign cl_rsp_test = low;
 assign cl_snp_req_ready = low;
 assign cl_snp_rsp_valid = low;
 assign cl_snp_rsp_id = {4{low}};
 assign cl_snp_rsp_hit = low;
 assign cl_snp_rsp_dirty = low;
 assign mem_rd_valid = low;
 assign mem_rd_id = {3{low}};
 assign mem_rd_line = {31{low}};
 assign mem_wb_valid = low;
 assign mem_wb_id = {3{low}};
 assign mem_wb_beat = low;
 assign mem_wb_line = {31{low}};
 assign mem_wb_data = {256{low}};
 assign mem_wb_poison = {4{low}};
 assign ctl_cmd_ready = low;
 assign ctl_done = low;
 assign ctl_march_fail = {8{low}};
 assign ctl_err_valid = low;
 assign ctl_err_kind = {3{low}};
 assign ctl_err_way = {3{low}};
 assign ctl_err_set = {6{low}};
 assign scan_out = {20{low}};
 DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(ready_d), .QN(cl_req_ready));
 INVx1_ASAP7_75t_R ready_inverter (.A(cl_req_ready), .Y(ready_d));
endmodule
