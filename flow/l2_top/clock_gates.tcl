# Clock gates of l2_top evened out against the registers of their own clock, sourced
# by the tree stage

set gate_tolerance 6
set gate_delay_cell BUFx4_ASAP7_75t_SL
set gate_delay_most 4
set gate_faster_cells {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}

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

proc branch_arrival {pins} {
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

# Mean arrival at the registers of each clock, blocks left out. Judged against
# every register of the top, the AHB gates were taken 500 ps towards the core
# clock's mean.
proc clock_targets {} {
  set members [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend members [get_name $clock] $pin
    }
  }
  set targets [dict create]
  dict for {clock pins} $members {
    dict set targets $clock [branch_arrival $pins]
  }
  return $targets
}

# The builder balances gated branches against the free tree only coarsely. A
# gate whose registers come more than gate_tolerance (ps) early gets delay
# buffers ahead of its clock input, one at a time, each kept only if it brings
# them nearer to the mean of their clock, and a late one a faster gate. Both
# edits stay local to the gate's branch: moving a gate's clock input to another
# net of the tree loaded that net and put up to 50 ps on the registers below
# it. update is run after each edit to bring the wires up to date. The counts of
# delayed and resized gates are returned.
proc even_clock_gates {label update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set targets [clock_targets]
  set delayed 0
  set resized 0
  foreach gate $gates {
    set pins [gate_registers $gate]
    if {$pins eq {}} continue
    set clocks [get_property [lindex $pins 0] clocks]
    if {$clocks eq {}} continue
    set target [dict get $targets [get_name [lindex $clocks 0]]]
    set before [branch_arrival $pins]
    set name [$gate getName]

    # The gate's name holds escaped brackets. Sign-off's extraction writes them
    # into its SPEF in a form that its own reader refuses, so new cells and nets
    # take a plain name.
    regsub -all {[^A-Za-z0-9]+} $name _ plain
    set box [$gate getBBox]
    set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

    # early
    set arrival $before
    set count 0
    while {$arrival < $target - $::gate_tolerance && $count < $::gate_delay_most} {
      set feed [[$gate findITerm CLK] getNet]
      set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $::gate_delay_cell -location $place \
        -buffer_name ${plain}_clock_delay_${label}_$count -net_name ${plain}_clock_delay_${label}_$count]
      eval $update
      set delayed_arrival [branch_arrival $pins]
      if {abs($delayed_arrival - $target) >= abs($arrival - $target)} {
        set clock_input [$gate findITerm CLK]
        set inst [$block findInst [get_full_name $buffer]]
        set net [$clock_input getNet]
        $clock_input disconnect
        $clock_input connect $feed
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        eval $update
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
    if {$before <= $target + $::gate_tolerance} continue

    # late: first a stronger or faster gate, since the builder hangs a BUFx12
    # under each gate, which an ICGx1 in RVT drives slowly
    set master [$gate getMaster]
    set original [$master getName]
    set best_error [expr {$before - $target}]
    foreach faster $::gate_faster_cells {
      $gate swapMaster [[ord::get_db] findMaster $faster]
      eval $update
      set error [expr {abs([branch_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set master [$gate getMaster]
        set best_error $error
      }
    }
    $gate swapMaster $master
    eval $update
    if {[$master getName] ne $original} {
      incr resized
    }
    puts [format "clock gate %s: %d registers at %.1f ps, %.1f ps as %s (target %.1f)" $name \
      [llength $pins] $before [branch_arrival $pins] [$master getName] $target]
  }
  list $delayed $resized
}
