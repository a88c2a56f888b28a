# one mode's constraints at one corner as plain figures, read back from the routed design

source $::env(FLOW_DIR)/common.tcl

read_db $::env(VIEW_DB)
read_corner $::env(VIEW_CORNER) $::env(VIEW_MACRO_LIBS)
read_spef $::env(VIEW_SPEF)

# The port budgets stand against the register nearest the mean clock arrival,
# which the mode's constraints find only with the tree built and its wires
# read. That register differs from corner to corner, and the one found here is
# written as each delay's reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $sdc.body

# The figures are in the session's units, which a reader with other libraries
# would take for its own, so the file names them first.
set units "set_units"
foreach {option quantity} {-time time -capacitance capacitance -resistance resistance} {
  append units " $option [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]"
}
set body [open $sdc.body]
set text [read $body]
close $body
set out [open $sdc w]
puts $out $units
puts -nonewline $out $text
close $out
file delete $sdc.body
