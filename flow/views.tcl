# abstract and timing view of one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
# views keep the constraints' own limits
unset -nocomplain ::flow_max_transition ::flow_port_margin

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb
if {[info exists macro_libs_corner]} {
  read_corner $corner [dict get $macro_libs_corner $corner]
} else {
  read_corner $corner $macro_libs
}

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

# Behind a built tree, the clock's latency goes into the model's arcs.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_timing $build/views.sdc
# Extraction alone leaves the timer without the wires until they come back
# through SPEF, and a model written then missed up to 500 ps on output arcs.
if {$stage in {route eco}} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/views_$corner.spef
  read_spef $build/views_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner $build/$top.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
