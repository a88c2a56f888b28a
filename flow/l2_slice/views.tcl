# l2_slice abstract and timing view of one corner, from the placed block

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_slice/setup.tcl

set corner $::env(CORNER)
read_db $build/place.odb
read_corner $corner $macro_libs

# The views are written without the boundary's driving cells, which would add
# the clock port's buffer to every arc of the model.
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set filtered [open $build/views.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $filtered
read_timing $build/views.sdc

estimate_parasitics -placement
write_timing_model -library_name l2_slice_$corner $build/l2_slice.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/l2_slice.lef
}
