# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# Run in openroad: BLOCK, DEF, BUILD_DIR, PLATFORM_DIR and FLOW_DIR in the environment.

set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set build [file normalize $::env(BUILD_DIR)]
source $::env(FLOW_DIR)/$block_name/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $macro_lefs [expr {[info exists block_lefs] ? $block_lefs : {}}]] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# targets: outline, layers, pin sides and chains of the specification, and the
# utilization band of the flow
set targets {
  l2_slice {
    aspect {3.5 4.5} utilization {0.45 0.70} top_layer M6 supply_layer M6
    north {cl_ ctl_ scan_ test_mode rst_n clk} south {mem_}
    chains {clk 20} orient columns hold_strips 1
  }
  l2_top {
    aspect {0.4 0.7} utilization {0.30 0.80} top_layer M7 supply_layer M9
    north {cl_ ahb_ scan_ test_mode rst_n hresetn clk hclk} south {mem_}
    chains {clk 31 hclk 1} orient R0 hold_strips 0
  }
}
set target [dict get $targets $block_name]
set max_chain 500

# outline and utilization, macros counted
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
lassign [dict get $target aspect] low high
if {$aspect < $low || $aspect > $high} {
  fault [format "outline %.1f x %.1f um has an aspect of %.2f, outside %s to %s" $die_width $die_height $aspect $low $high]
}
set core [$block getCoreArea]
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$master isFiller]} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
lassign [dict get $target utilization] low high
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.3f outside %s to %s" $utilization $low $high]
}
puts [format "outline %.2f x %.2f um, aspect %.2f, utilization %.3f with macros" $die_width $die_height $aspect $utilization]

# macros: inside the die, apart, turned to face the channel, keep-outs free of cells
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name leaves the die"
  }
  set orient [$inst getOrient]
  if {[dict get $target orient] eq "columns"} {
    set west [expr {[um [$box xMin]] < $die_width / 2 - 20.0}]
    set east [expr {[um [$box xMax]] > $die_width / 2 + 20.0}]
    if {$west && !$east && $orient ne "MY" || $east && !$west && $orient ne "R0" || !$east && !$west && $orient ni {R0 MY}} {
      fault "macro $name at the [expr {$west ? "west" : ($east ? "east" : "middle")}] is turned $orient, so its pins miss the channel"
    }
  } elseif {$orient ne [dict get $target orient]} {
    fault "macro $name is turned $orient, not [dict get $target orient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
set keepout [expr {round($halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $keepout && [$m xMin] - $keepout < [$box xMax] &&
        [$box yMin] < [$m yMax] + $keepout && [$m yMin] - $keepout < [$box yMax]} {
      fault "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr strips
  }
}
if {[dict get $target hold_strips] && $strips < [llength $macros]} {
  fault "$strips soft blockages for hold buffers beside [llength $macros] macros"
}

# pins: signal pins on the short edges, by prefix, on the planned layers
set layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fault "port $name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict incr layers $layer
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
    fault "port $name is on a long edge"
  }
  set wanted {}
  foreach edge {north south} {
    foreach prefix [dict get $target $edge] {
      if {[string first $prefix $name] == 0} {
        set wanted $edge
      }
    }
  }
  if {$wanted ne $side} {
    fault "port $name is on the $side edge, not the [expr {$wanted eq {} ? {planned} : $wanted}] one"
  }
  if {[lsearch -exact $pin_layers $layer] < 0} {
    fault "port $name is on $layer"
  }
}
puts "signal pins by layer: $layers"

# routing layers: the settings and the supply grid stay at or below the top layer
set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
regexp {\-(M\d)$} $signal_layers -> highest
if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
  fault "signal routing reaches $highest, over $top_layer"
}
set supply_level [[[ord::get_db_tech] findLayer [dict get $target supply_layer]] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set level [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $level} {
        fault "[$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains: each from its input port through SI and QN to its output port,
# through the repeaters that repair added, with the flops of one clock port.
proc follow {net} {
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

dict for {clock plan} $scan_domains {
  if {![dict exists $target chains $clock] || [lindex $plan 1] != [dict get $target chains $clock]} {
    fault "the flow stitches [lindex $plan 1] chains on $clock, not [expr {[dict exists $target chains $clock] ? [dict get $target chains $clock] : 0}]"
  }
}
dict for {clock count} [dict get $target chains] {
  if {![dict exists $scan_domains $clock]} {
    fault "the flow stitches no chain on $clock, not $count"
  }
}
set chained [dict create]
set lengths {}
dict for {clock plan} $scan_domains {
  lassign $plan first_port chains
  for {set index $first_port} {$index < $first_port + $chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    set clocks {}
    while {$net ne "NULL"} {
      lassign [follow $net] kind item
      if {$kind ne "flop"} {
        set end $item
        break
      }
      if {[dict exists $chained [$item getName]]} {
        fault "chain $index passes [$item getName] twice"
        break
      }
      dict set chained [$item getName] $index
      lappend clocks [clock_of $item]
      incr length
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      fault "chain $index from scan_in\[$index\] ends at [expr {$end eq {} ? {no port} : $end}] after $length flops"
    }
    if {[lsort -unique $clocks] ni [list {} $clock]} {
      fault "chain $index on $clock holds flops of [lsort -unique $clocks]"
    }
    if {$length > $max_chain} {
      fault "chain $index holds $length flops, over $max_chain"
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      fault "scan flop [$inst getName] is in no chain"
    }
  }
}
if {$lengths ne {}} {
  puts "scan: $flops flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Test enables: the SE pin of every scan flop and clock gate must come from the
# scan_en port, through buffers and an even number of inverters (repair builds
# the tree of scan_en from both).
proc source_port {net} {
  global source_ports
  set start [$net getName]
  if {[dict exists $source_ports $start]} {
    return [dict get $source_ports $start]
  }
  set port ""
  set inversions 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master kind]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        if {$kind eq "INV"} {
          incr inversions
        }
      }
    }
    set net $next
  }
  if {$inversions % 2} {
    set port "inverted $port"
  }
  dict set source_ports $start $port
  return $port
}

set source_ports [dict create]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  if {[string match ICG* $master]} {
    incr gates
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    fault "test enable of [$inst getName] does not come from scan_en"
  }
}
puts "clock gates: $gates"

if {$faults > 0} {
  puts "check_floorplan $block_name: $faults faults"
  exit 1
}
puts "check_floorplan $block_name: pass"
