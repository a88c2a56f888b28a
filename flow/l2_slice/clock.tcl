# l2_slice clock tree, sourced by the tree stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates near their registers. The placer leaves a few gates far from
# the registers they feed, and each such gate pulls a long branch of the tree
# after it.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} continue
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2}]
  set y [expr {$sum_y / $count - [$box getDY] / 2}]
  if {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu) > $clock_gate_reach} {
    $inst setLocation $x $y
    incr gates_moved
  }
}
detailed_placement
puts "clock gates moved to their registers: $gates_moved"

# SRAM clock pins come off the net, so that the tree is balanced over the
# registers alone. They get a branch of their own further below, with its
# buffers placed beside the pins, just outside the keep-out.
set detached {}
foreach iterm [macro_clock_pins] {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set x [expr {[$box xMax] / double($dbu) + $clock_macro_keepout + 0.5}]
  } else {
    set x [expr {[$box xMin] / double($dbu) - $clock_macro_keepout - 1.5}]
  }
  lappend detached [list $iterm [$iterm getNet] [list $x [expr {$y / double($dbu)}]]]
  $iterm disconnect
}

# Keep-outs around every macro. Rows that start at a macro edge are fed from
# one side over the whole keep-out width, and two leaf buffers at such a row
# end beside the state macro dropped 1.13% of VDD. The keep-outs also leave
# the hold strips to the hold buffers.
set keepout_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  lappend keepout_boxes [list [expr {$x0 - $clock_macro_keepout}] [expr {$y0 - $clock_macro_keepout}] \
    [expr {$x1 + $clock_macro_keepout}] [expr {$y1 + $clock_macro_keepout}]]
}
set keepouts [clock_keepouts $keepout_boxes]

# The root enters at the clk pin over the channel's north end, and the
# builder's repeaters carry it down the channel to the south band. Leaf
# clusters of 24 registers within 20 um gave 20 ps less insertion than the
# builder's own clusters; a fixed repeater pitch of 60 um added 70 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs are clocked ahead of the registers that face them. Their inputs need
# 50 ps of hold at every corner, which hold repair would otherwise pay with
# buffers on the write data and address pins. The read data leaves 218 ps
# after the clock and reaches its registers across the slice, so that path
# gains the same time back.
clock_branch $detached $sram_trunk_buffer $sram_row_buffer $sram_row_span $sram_trunk_span \
  $sram_branch_delay $sram_clock_lead $sram_tap_tries sram
remove_keepouts $keepouts
detailed_placement
estimate_parasitics -placement
report_clock_pins [lmap entry $detached {lindex $entry 0}]
