# detailed route, repair on extracted wires, fill

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

read_db $build/groute.odb
read_corners $macro_libs $macro_libs_fast
hook route_settings
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# route
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
set extraction "-ext_model_file $platform/rcx_patterns.rules"
# No logic is rebuilt on the routed design, where a port that lost its buffer
# could no longer be mended.
repair_routed_timing -extract_args $extraction -setup_margin $setup_margin -hold_margin $hold_margin \
  -design_args $limit_margins -repair_args {-skip_remap}

# Fillers go in after the last repair, and carry only the rails.
if {$fill_rows} {
  filler_placement $filler_cells
}
global_connect
check_placement -verbose
set violations [finish_route]

check_antennas -report_file $build/route.antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
write_def $build/route.def
write_verilog $build/route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/route.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/route.hold.rpt
report_clock_skew -setup > $build/route.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route.limits.rpt
record_stage route - $violations
hook route_checks
