# netlist and extracted parasitics of the routed block, for the hand-off

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
# views keep the constraints' own limits
unset -nocomplain ::flow_max_transition ::flow_port_margin

read_db $build/eco.odb
read_corner SS $macro_libs
set ::clock_tree_built 1
read_timing $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$top.spef
write_verilog $build/$top.v
