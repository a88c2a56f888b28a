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

# slice clock pins against the top's registers
report_clock_pins [macro_clock_pins]
