# l2_slice, functional mode (ps, fF)

# core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode by definition: no scan shift.
set_case_analysis 0 [get_ports scan_en]
# Functional mode by definition: test controls idle.
set_case_analysis 0 [get_ports test_mode]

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
set input_max 295
set input_min 0
set output_max 230
# The spine register that captures an output may be clocked 30 ps after the slice's mean, so outputs hold that long.
set output_min -30

# cluster request and response
set cluster_in [get_ports {cl_req_valid cl_req_id* cl_req_write cl_req_line* cl_req_beat cl_req_wdata* cl_req_wstrb* cl_rsp_ready}]
set cluster_out [get_ports {cl_req_ready cl_rsp_valid cl_rsp_id* cl_rsp_beat cl_rsp_data* cl_rsp_error cl_rsp_test}]
set_input_delay {*}$core -max [expr {$input_max + $port_margin}] $cluster_in
set_input_delay {*}$core -min $input_min $cluster_in
set_output_delay {*}$core -max [expr {$output_max + $port_margin}] $cluster_out
set_output_delay {*}$core -min $output_min $cluster_out

# snoop
set snoop_in [get_ports {cl_snp_req_valid cl_snp_req_id* cl_snp_req_line* cl_snp_req_inv cl_snp_rsp_ready}]
set snoop_out [get_ports {cl_snp_req_ready cl_snp_rsp_valid cl_snp_rsp_id* cl_snp_rsp_hit cl_snp_rsp_dirty}]
set_input_delay {*}$core -max [expr {$input_max + $port_margin}] $snoop_in
set_input_delay {*}$core -min $input_min $snoop_in
set_output_delay {*}$core -max [expr {$output_max + $port_margin}] $snoop_out
set_output_delay {*}$core -min $output_min $snoop_out

# scheduler, error events and reset
set control_in [get_ports {ctl_cmd_valid ctl_cmd_op* ctl_cmd_range* ctl_cmd_way* ctl_qmask* rst_n}]
set control_out [get_ports {ctl_cmd_ready ctl_done ctl_march_fail* ctl_err_valid ctl_err_kind* ctl_err_way* ctl_err_set*}]
set_input_delay {*}$core -max [expr {$input_max + $port_margin}] $control_in
set_input_delay {*}$core -min $input_min $control_in
set_output_delay {*}$core -max [expr {$output_max + $port_margin}] $control_out
set_output_delay {*}$core -min $output_min $control_out

# memory side
set memory_in [get_ports {mem_rd_credit mem_fill_valid mem_fill_id* mem_fill_beat mem_fill_data* mem_wb_credit mem_wb_ack mem_wb_ack_id*}]
set memory_out [get_ports {mem_rd_valid mem_rd_id* mem_rd_line* mem_wb_valid mem_wb_id* mem_wb_beat mem_wb_line* mem_wb_data* mem_wb_poison*}]
set_input_delay {*}$core -max [expr {$input_max + $port_margin}] $memory_in
set_input_delay {*}$core -min $input_min $memory_in
set_output_delay {*}$core -max [expr {$output_max + $port_margin}] $memory_out
set_output_delay {*}$core -min $output_min $memory_out

# Scan data pass through the top without a register, so in functional mode their budgets carry the top's 300 ps
# and up to 300 ps of its wire, and every chain must start and end near the north edge.
set scan_data_in [get_ports scan_in*]
set scan_data_out [get_ports scan_out*]
set_input_delay {*}$core -max [expr {600 + $port_margin}] $scan_data_in
set_input_delay {*}$core -min 0 $scan_data_in
set_output_delay {*}$core -max [expr {600 + $port_margin}] $scan_data_out
set_output_delay {*}$core -min 0 $scan_data_out
