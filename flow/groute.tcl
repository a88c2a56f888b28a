# global route, then repair on its wires at both corners

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

read_db $build/cts.odb
read_corners $macro_libs $macro_libs_fast
hook groute_settings
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
global_route -congestion_report_file $build/groute.congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/groute.before.rpt

# repair
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -case_ports {*}$limit_margins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers $port_buffer_cell
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/groute.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/groute.hold.rpt
report_clock_skew -setup > $build/groute.skew.rpt
record_stage groute
hook groute_checks

save_stage groute
