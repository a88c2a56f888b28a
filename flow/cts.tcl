# clock tree, then setup and hold repair at both corners

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

read_db $build/place.odb
read_corners $macro_libs $macro_libs_fast
hook cts_settings
read_timing $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built. From here on both modes are timed.
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)

estimate_parasitics -placement
report_clock_skew -setup > $build/cts.skew.rpt
report_clock_skew -hold >> $build/cts.skew.rpt

# repair
repair_design -max_wire_length $max_wire_length -case_ports {*}$limit_margins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers $port_buffer_cell
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/cts.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/cts.hold.rpt
report_clock_skew -setup >> $build/cts.skew.rpt
record_stage cts
hook cts_checks

save_stage cts
