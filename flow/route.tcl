# detailed route and fill; the ECO step repairs on the extracted wires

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

# Fillers carry only the rails. The ECO takes them out and puts them back
# around its repairs.
if {$fill_rows} {
  filler_placement $filler_cells
}
global_connect
check_placement -verbose
set channel [open $build/route.drc.rpt]
set route_violations [regexp -all {violation type} [read $channel]]
close $channel
hook route_finish
set violations $route_violations

check_antennas -report_file $build/route.antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
write_def $build/route.def
write_verilog $build/route.v

# Extraction reaches the timer only through SPEF in some layout tools.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/route.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/route.hold.rpt
report_clock_skew -setup > $build/route.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route.limits.rpt
record_stage route - $violations
hook route_checks
