# l2_slice placement at the slow corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_slice/setup.tcl

read_db $build/pdn.odb
read_corner SS $macro_libs
read_timing $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
hook place_settings

# first global placement, then the scan chains by location
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# Every port that switches gets a buffer of its own, so that the pin sees one
# known load and drive whatever logic lies behind it.
buffer_ports_kept

# Repair and legalize. Ports held by case analysis (scan_en, test_mode) are
# buffered too, since the other mode needs their trees.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Setup repair takes out buffers that the first repair put in for slew, and
# leaves long wires with slews far over the limit where the target is out of
# reach. A second pass restores the limits.
repair_design -max_wire_length $max_wire_length -case_ports
mend_port_buffers $port_buffer_cell
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/place.paths.rpt
report_design_area
record_stage place
hook place_checks

save_stage place
write_def $build/place.def
write_verilog $build/place.v
