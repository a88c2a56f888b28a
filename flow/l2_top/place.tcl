# l2_top placement at the slow corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_top/setup.tcl

read_db $build/pdn.odb
read_corner SS $macro_libs
read_timing $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
hook place_settings

if {$spine_regions} {
  source $::env(FLOW_DIR)/l2_top/regions.tcl
}

# The channels between slices carry the nets between the bands on their
# vertical layers. Packed with cells, their few horizontal tracks overflowed,
# so global placement leaves them empty, and only legalizing puts repeaters
# there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_slice"} {
    lappend slice_boxes [list [$inst getBBox]]
  }
}
set slice_boxes [lsort -integer -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $slice_boxes]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set west [lindex $slice_boxes [expr {$index - 1}] 0]
  set east [lindex $slice_boxes $index 0]
  create_blockage -region [list [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}] [expr {double([$west yMax]) / $dbu}]] -soft
}

# first global placement, then the scan chains by location
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# The ports sit in the middle of the short edges, far from some of their flops
# (the ends of the scan chains, for one), so each gets a buffer that repair
# can drive the long net from.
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
