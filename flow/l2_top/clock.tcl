# l2_top clock tree, sourced by the tree stage

# The root enters at the clk pin in the middle of the north edge. The slices'
# timing views carry their clock pin's insertion (the clock-tree path arcs),
# so the builder clocks each slice pin that much ahead of the top's own
# registers, and the registers on both sides of a slice port meet at about
# the same time. The builder's own leaf clusters are kept: leaves of 24
# registers within 20 um, as in the slice, took 1,200 more hold buffers here.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -balance_levels -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# On the third build the registers behind the memory spine's read-queue gates
# were clocked 35 ps before the mean and those of the snoop response skid 31 ps
# after it, which set the 68.7 ps spread at SS. A second pass takes what the
# first one left, since the mean moves with the first.
source $::env(FLOW_DIR)/l2_top/clock_gates.tcl
set delayed 0
set resized 0
foreach pass {1 2} {
  lassign [even_clock_gates $pass {estimate_parasitics -placement}] pass_delayed pass_resized
  incr delayed $pass_delayed
  incr resized $pass_resized
}
detailed_placement
estimate_parasitics -placement
puts [format "clock gates delayed %d, resized %d, registers at %.1f ps" $delayed $resized \
  [mean_arrival [register_clock_pins]]]

# slice clock pins against the top's registers
report_clock_pins [macro_clock_pins]
