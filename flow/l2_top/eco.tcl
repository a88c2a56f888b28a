# l2_top ECO on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_top/setup.tcl

# The ECO picks the reference register of the port budgets as it reads the
# constraints, before the routed wires are extracted. On the routed top its
# reference is clocked at 627 ps (SS, late) and sign-off's at 651 ps, and
# sign-off read the worst input path (cl_req_wdata[207]) at +0.4 ps where the
# ECO had left +5.5 ps. The port margin here covers that gap.
set flow_port_margin 25

# Paths from the slices' outputs into the spines read about 3 ps worse at
# sign-off than here (u_slice0/cl_req_ready into the request spine: +1.4 ps
# against +4.5 ps), so the ECO aims 5 ps above the stages' margin.
set setup_margin 10

# Later rounds take what the first one leaves: hold ends that its new wires
# put just under the margin, and the last few ps of setup.
set eco_rounds 3

# Nets between repeaters are split at 120 um here, against the 180 um of the
# earlier steps (see long_nets in flow/eco.tcl).
set eco_wire_span 120
set max_wire_length 120

source $::env(FLOW_DIR)/eco.tcl
