# l2_slice, scan shift mode (ps, fF)

# scan clock on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode by definition: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode by definition: the tester controls resets and clock gates.
set_case_analysis 1 [get_ports test_mode]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAM views are typical only, so their delays and checks carry 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
# The flow times ports with a margin of its own (flow_port_margin, in ps), since its
# mean clock arrival can sit a few ps off the one that sign-off finds. Sign-off and
# synthesis set none.
set port_margin [expr {[info exists ::flow_port_margin] ? $::flow_port_margin : 0}]
set core [at_mean_arrival clk]

# scan chains
set scan_data_in [get_ports scan_in*]
set scan_data_out [get_ports scan_out*]
set_input_delay {*}$core -max [expr {5000 + $port_margin}] $scan_data_in
set_input_delay {*}$core -min 0 $scan_data_in
set_output_delay {*}$core -max [expr {5000 + $port_margin}] $scan_data_out
set_output_delay {*}$core -min 0 $scan_data_out

# Functional ports keep their functional budgets, which the 10 ns clock meets with room to spare.
set input_max 295
set input_min 0
set output_max 230
# The spine register that captures an output may be clocked 30 ps after the slice's mean, so outputs hold that long.
set output_min -30
set functional_in [get_ports {cl_req_valid cl_req_id* cl_req_write cl_req_line* cl_req_beat cl_req_wdata* cl_req_wstrb* cl_rsp_ready
  cl_snp_req_valid cl_snp_req_id* cl_snp_req_line* cl_snp_req_inv cl_snp_rsp_ready
  ctl_cmd_valid ctl_cmd_op* ctl_cmd_range* ctl_cmd_way* ctl_qmask* rst_n
  mem_rd_credit mem_fill_valid mem_fill_id* mem_fill_beat mem_fill_data* mem_wb_credit mem_wb_ack mem_wb_ack_id*}]
set functional_out [get_ports {cl_req_ready cl_rsp_valid cl_rsp_id* cl_rsp_beat cl_rsp_data* cl_rsp_error cl_rsp_test
  cl_snp_req_ready cl_snp_rsp_valid cl_snp_rsp_id* cl_snp_rsp_hit cl_snp_rsp_dirty
  ctl_cmd_ready ctl_done ctl_march_fail* ctl_err_valid ctl_err_kind* ctl_err_way* ctl_err_set*
  mem_rd_valid mem_rd_id* mem_rd_line* mem_wb_valid mem_wb_id* mem_wb_beat mem_wb_line* mem_wb_data* mem_wb_poison*}]
set_input_delay {*}$core -max [expr {$input_max + $port_margin}] $functional_in
set_input_delay {*}$core -min $input_min $functional_in
set_output_delay {*}$core -max [expr {$output_max + $port_margin}] $functional_out
set_output_delay {*}$core -min $output_min $functional_out
