# l2_top, scan shift mode (ps, fF)

# The tester drives a 10 ns scan clock into both clock ports. Their trees are not balanced to each other, so
# they stay two clocks and the crossings between them keep their functional bounds.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift mode by definition: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode by definition: resets bypass their synchronizers and clock gates are open.
set_case_analysis 1 [get_ports test_mode]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
# The flow times ports with a margin of its own (flow_port_margin, in ps), since its
# mean clock arrival can sit a few ps off the one that sign-off finds. Sign-off and
# synthesis set none.
set port_margin [expr {[info exists ::flow_port_margin] ? $::flow_port_margin : 0}]
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains, on bits 0 to 190 in the core domain and on bit 191 in the AHB domain
set scan_data_in [get_ports {scan_in[0:190]}]
set scan_data_out [get_ports {scan_out[0:190]}]
set_input_delay {*}$core -max [expr {4000 + $port_margin}] $scan_data_in
set_input_delay {*}$core -min 0 $scan_data_in
set_output_delay {*}$core -max [expr {4000 + $port_margin}] $scan_data_out
set_output_delay {*}$core -min 0 $scan_data_out
set_input_delay {*}$fabric -max [expr {4000 + $port_margin}] [get_ports {scan_in[191]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[191]}]
set_output_delay {*}$fabric -max [expr {4000 + $port_margin}] [get_ports {scan_out[191]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[191]}]

# Functional ports keep their functional budgets, which the 10 ns clock meets with room to spare.
set cluster_in [get_ports {cl_req_valid cl_req_id* cl_req_write cl_req_addr* cl_req_wdata* cl_req_wstrb* cl_rsp_ready
  cl_snp_req_valid cl_snp_req_id* cl_snp_req_addr* cl_snp_req_inv cl_snp_rsp_ready}]
set cluster_out [get_ports {cl_req_ready cl_rsp_valid cl_rsp_id* cl_rsp_beat cl_rsp_data* cl_rsp_error cl_rsp_test
  cl_snp_req_ready cl_snp_rsp_valid cl_snp_rsp_id* cl_snp_rsp_hit cl_snp_rsp_dirty}]
set_input_delay {*}$core -max [expr {420 + $port_margin}] $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max [expr {420 + $port_margin}] $cluster_out
set_output_delay {*}$core -min 0 $cluster_out
set memory_in [get_ports {mem_rd_credit mem_fill_valid mem_fill_id* mem_fill_beat mem_fill_data* mem_wb_credit mem_wb_ack mem_wb_ack_id*}]
set memory_out [get_ports {mem_rd_valid mem_rd_id* mem_rd_addr* mem_wb_valid mem_wb_id* mem_wb_beat mem_wb_addr* mem_wb_data* mem_wb_poison*}]
set_input_delay {*}$core -max [expr {375 + $port_margin}] $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max [expr {375 + $port_margin}] $memory_out
set_output_delay {*}$core -min 0 $memory_out
set fabric_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max [expr {1250 + $port_margin}] $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max [expr {1250 + $port_margin}] $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# With test_mode high the reset pins drive the core and AHB reset nets directly, past the synchronizers, and the
# tester changes them in step with the scan clock like any other test input.
set_input_delay {*}$core -max [expr {4000 + $port_margin}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max [expr {4000 + $port_margin}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# AHB request and acknowledge handshake, bounded as in functional mode, since the same synchronizers stand
# between the two clocks and no chain crosses them.
set_max_delay -ignore_clock_latency 938 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
