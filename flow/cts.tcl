# clock tree, then setup and hold repair at both corners

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

read_db $build/place.odb
read_corners $macro_libs $macro_libs_fast
hook cts_settings
read_timing $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Clock pins of blocks and SRAMs, found by their Liberty clock flag.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set lib_pin [lindex [get_lib_pins -quiet $master/[[$iterm getMTerm] getName]] 0]
      if {$lib_pin ne {} && [get_property $lib_pin is_clock] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Hard blockages that keep the tree's cells off a list of boxes, in um. They
# are taken away again once the tree is legal (remove_keepouts).
proc clock_keepouts {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set blockages {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([$die xMin], round($x0 * $dbu))}]
    set y0 [expr {max([$die yMin], round($y0 * $dbu))}]
    set x1 [expr {min([$die xMax], round($x1 * $dbu))}]
    set y1 [expr {min([$die yMax], round($y1 * $dbu))}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
  return $blockages
}

proc remove_keepouts {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Mean late arrival at a list of timing pins, in ps.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no clock arrival at [llength $pins] pins"
  }
  expr {$sum / $count}
}

# Clock pins of registers and clock gates, without blocks and SRAMs.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Whether a buffer of the tree lies behind a clock gate: its chain of
# buffers is followed up to the first cell that is not one.
proc clock_gated {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set inst $driver
  }
  expr {[string match ICG* [[$inst getMaster] getName]]}
}

# Clock buffers that feed only other clock buffers, behind no clock gate,
# each as {inst x y} with its output in um.
proc clock_branch_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [clock_gated $inst]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set branch 1
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set branch 0
      }
    }
    if {$branch} {
      lassign [$output getAvgXY] found x y
      lappend buffers [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $buffers
}

# Branch nets as {net arrival}, best first for a buffer at the place {x y}
# (um) whose branch adds the given delay (ps) on the way to the target. Each
# um from the net's driver to the place counts as 0.1 ps, because that wire
# loads the tapped net and delays every register under it.
proc branch_taps {buffers delay target place} {
  lassign $place place_x place_y
  set scored {}
  foreach entry $buffers {
    lassign $entry inst x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival eq ""} continue
    set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
    lappend scored [list [expr {abs($arrival + $delay - $target) + 0.1 * $distance}] \
      [[$inst findITerm Y] getNet] $arrival]
  }
  if {$scored eq {}} {
    fail "no clock branch with an arrival"
  }
  lmap entry [lsort -real -index 0 $scored] {lrange $entry 1 2}
}

# Mean place of a list of detached entries, in um.
proc mean_place {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign [lindex $entry 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
}

proc pin_names {entries} {
  lmap entry $entries {
    set iterm [lindex $entry 0]
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

# Gives the detached clock pins a branch of their own. Each entry gives the
# pin (an odb iterm), its old net and a place {x y} in um beside it. A pin
# within row_span (um) of a row's first pin joins that row, and each row gets
# one buffer. Rows within trunk_span (um) of the first row of a trunk share
# its trunk buffer. Each trunk joins a net of the tree that feeds only
# buffers, so that no leaf net carries the extra load. The tap is first
# chosen with the branch delay given, then chosen again: of the tap_tries
# nets best for the delay measured, the one that brings the trunk's pins
# nearest to lead (ps) ahead of the registers is kept.
proc clock_branch {detached trunk_cell row_cell row_span trunk_span delay lead tap_tries name} {
  set buffers [clock_branch_buffers]
  if {$buffers eq {}} {
    fail "no clock branch to hang the $name pins on"
  }
  set target [expr {[mean_arrival [register_clock_pins]] - $lead}]

  # rows and trunks
  set rows {}
  foreach entry [lsort -real -decreasing -index {2 1} $detached] {
    lassign [lindex $entry 2] x y
    set found 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index 0 2] row_x row_y
      if {abs($x - $row_x) + abs($y - $row_y) <= $row_span} {
        lset rows $index [concat [lindex $rows $index] [list $entry]]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend rows [list $entry]
    }
  }
  set trunks {}
  set trunk {}
  foreach row $rows {
    if {$trunk ne {} && [lindex $trunk 0 0 2 1] - [lindex $row 0 2 1] > $trunk_span} {
      lappend trunks $trunk
      set trunk {}
    }
    lappend trunk $row
  }
  lappend trunks $trunk

  # buffers
  set trunk_index 0
  set row_index 0
  set trunk_buffers {}
  foreach trunk $trunks {
    set entries [concat {*}$trunk]
    set place [mean_place $entries]
    lassign [lindex [branch_taps $buffers $delay $target $place] 0] net arrival
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    set buffer [insert_buffer -load_pins [get_pins [pin_names $entries]] -buffer_cell $trunk_cell \
      -location $place -buffer_name ${name}_clock_trunk_$trunk_index -net_name ${name}_clock_trunk_$trunk_index]
    lappend trunk_buffers [list [get_full_name $buffer] $net $place [pin_names $entries]]
    foreach row $trunk {
      set row_place [mean_place $row]
      set buffer [insert_buffer -load_pins [get_pins [pin_names $row]] -buffer_cell $row_cell \
        -location $row_place -buffer_name ${name}_clock_$row_index -net_name ${name}_clock_$row_index]
      set_dont_touch $buffer
      puts [format "%s trunk %d row %d at (%.1f, %.1f): %s" $name $trunk_index $row_index {*}$row_place [pin_names $row]]
      incr row_index
    }
    incr trunk_index
  }
  foreach entry $detached {
    set old_net [lindex $entry 1]
    if {[$old_net getITerms] eq {} && [$old_net getBTerms] eq {}} {
      odb::dbNet_destroy $old_net
    }
  }

  # taps again with the measured delay
  estimate_parasitics -placement
  set block [ord::get_db_block]
  foreach entry $trunk_buffers {
    lassign $entry buffer_name net place pins
    set input [[$block findInst $buffer_name] findITerm A]
    set measured [expr {[mean_arrival [get_pins $pins]] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
    set best {}
    set best_error 1e9
    foreach candidate [lrange [branch_taps $buffers $measured $target $place] 0 [expr {$tap_tries - 1}]] {
      lassign $candidate tap tap_arrival
      $input disconnect
      $input connect $tap
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival [get_pins $pins]] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    lassign $best tap tap_arrival
    $input disconnect
    $input connect $tap
    puts [format "%s on %s (%.1f ps), branch delay %.1f ps, target %.1f" $buffer_name \
      [$tap getName] $tap_arrival $measured $target]
  }
  estimate_parasitics -placement
  foreach entry $trunk_buffers {
    lassign $entry buffer_name net place pins
    set_dont_touch [get_cells $buffer_name]
    puts [format "%s pins at %.1f ps" $buffer_name [mean_arrival [get_pins $pins]]]
  }
}

# Mean late arrival at each of a list of odb iterms, and at the registers.
proc report_clock_pins {iterms} {
  estimate_parasitics -placement
  set registers [mean_arrival [register_clock_pins]]
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "clock pin %s at %.1f ps, registers at %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] $registers]
  }
}

# tree
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built. From here on both modes are timed.
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)

estimate_parasitics -placement
report_clock_skew -setup > $build/cts.skew.rpt
report_clock_skew -hold >> $build/cts.skew.rpt

# repair
repair_design -max_wire_length $max_wire_length -case_ports {*}$limit_margins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers $port_buffer_cell
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/cts.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/cts.hold.rpt
report_clock_skew -setup >> $build/cts.skew.rpt
record_stage cts
hook cts_checks

save_stage cts
