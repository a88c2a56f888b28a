# l2_top ECO on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_top/setup.tcl

# A second round takes the few hold ends that the first round's new wires
# leave just under the margin (9.8 ps against 10 after the first round).
set eco_rounds 2

# Nets between repeaters are split at 120 um here, against the 180 um of the
# earlier steps (see long_nets in flow/eco.tcl).
set eco_wire_span 120
set max_wire_length 120

source $::env(FLOW_DIR)/eco.tcl
