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

# Register clock pins behind a clock gate, through the buffers of its branch.
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        lappend pins [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# The builder balances gated branches against the free tree only coarsely:
# on the third build the registers behind the memory spine's read-queue gates
# were clocked 35 ps before the mean and those of the snoop response skid 31
# ps after it, which set the 68.7 ps spread at SS. A gate whose registers come
# more than gate_tolerance (ps) early gets delay buffers ahead of its clock
# input, one at a time, and a late one a faster gate. Both edits stay local to
# the gate's branch: moving a gate's clock input to another net of the tree
# loaded that net and put up to 50 ps on the registers below it. A second pass
# takes what the first one left.
set gate_tolerance 6
set gate_delay_cell BUFx4_ASAP7_75t_SL
set gate_delay_most 4
set gate_faster_cells {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set delayed 0
set resized 0
foreach pass {1 2} {
  set target [mean_arrival [register_clock_pins]]
  foreach gate $gates {
    set pins [gate_registers $gate]
    if {$pins eq {}} continue
    set before [mean_arrival $pins]
    set name [$gate getName]

    # The gate's name holds escaped brackets. Sign-off's extraction writes them
    # into its SPEF in a form that its own reader refuses, so new cells and nets
    # take a plain name.
    regsub -all {[^A-Za-z0-9]+} $name _ plain
    set box [$gate getBBox]
    set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

    # early: delay ahead of the gate, each buffer kept only if it brings the
    # registers nearer to the mean
    set arrival $before
    set count 0
    while {$arrival < $target - $gate_tolerance && $count < $gate_delay_most} {
      set feed [[$gate findITerm CLK] getNet]
      set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $gate_delay_cell -location $place \
        -buffer_name ${plain}_clock_delay_${pass}_$count -net_name ${plain}_clock_delay_${pass}_$count]
      estimate_parasitics -placement
      set delayed_arrival [mean_arrival $pins]
      if {abs($delayed_arrival - $target) >= abs($arrival - $target)} {
        set clock_input [$gate findITerm CLK]
        set inst [$block findInst [get_full_name $buffer]]
        set net [$clock_input getNet]
        $clock_input disconnect
        $clock_input connect $feed
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      set_dont_touch $buffer
      set arrival $delayed_arrival
      incr count
    }
    if {$count > 0} {
      incr delayed
      puts [format "clock gate %s: %d registers at %.1f ps, %.1f ps behind %d delay buffers (target %.1f)" \
        $name [llength $pins] $before $arrival $count $target]
      continue
    }
    if {$before <= $target + $gate_tolerance} continue

    # late: first a stronger or faster gate, since the builder hangs a BUFx12
    # under each gate, which an ICGx1 in RVT drives slowly
    set master [$gate getMaster]
    set original [$master getName]
    set best_error [expr {$before - $target}]
    foreach faster $gate_faster_cells {
      $gate swapMaster [[ord::get_db] findMaster $faster]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set master [$gate getMaster]
        set best_error $error
      }
    }
    $gate swapMaster $master
    estimate_parasitics -placement

    if {[$master getName] ne $original} {
      incr resized
    }
    puts [format "clock gate %s: %d registers at %.1f ps, %.1f ps as %s (target %.1f)" $name \
      [llength $pins] $before [mean_arrival $pins] [$master getName] $target]
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "clock gates delayed %d, resized %d, registers at %.1f ps" $delayed $resized \
  [mean_arrival [register_clock_pins]]]

# slice clock pins against the top's registers
report_clock_pins [macro_clock_pins]
