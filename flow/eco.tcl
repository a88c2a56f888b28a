# ECO rounds on the routed database, sourced by flow/BLOCK/eco.tcl

read_db $build/route.odb
read_corners $macro_libs $macro_libs_fast
hook eco_settings
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Signal nets whose pins span more than eco_wire_span (um) count as over a limit.
# Sign-off read 352 ps of slew at the end of a 160 um M5 net between two BUFx4
# repeaters of the top, where this extraction gives 143 ps, so the ECO splits
# such nets rather than trusting the slew it sees.
proc long_nets {} {
  if {![info exists ::eco_wire_span]} {
    return 0
  }
  set block [ord::get_db_block]
  set span [$block micronsToDbu $::eco_wire_span]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
      incr count
    }
  }
  return $count
}

# Extraction reaches the timer only through SPEF in some layout tools, so
# every reading goes out to a file and is read back. The hand-off SPEF comes
# from the parasitics step.
proc time_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  read_spef $build/eco.spef
  file delete $build/eco.spef
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] + [long_nets]}]
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    puts [format "eco %s: %-9s setup %8.1f ps, hold %6.1f ps" $name $scene_name \
      [sta::worst_slack -max -scene $scene_name] [sta::worst_slack -min -scene $scene_name]]
  }
  set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] limits $limits]
  puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, pins over a limit %d" $name \
    [dict get $figures setup] [dict get $figures hold] $limits]
  return $figures
}

proc meets_margins {figures} {
  expr {[dict get $figures setup] >= $::setup_margin && [dict get $figures hold] >= $::hold_margin
    && [dict get $figures limits] == 0}
}

# A round is kept when it brings the slack furthest under its margin closer to
# it and leaves no more pins over a limit. Judged on each slack alone, a round
# that mended hold and long nets but took setup from just over its margin to
# just under it was thrown away, with the hold and the nets it had mended.
proc shortfall {figures} {
  expr {max($::setup_margin - [dict get $figures setup], $::hold_margin - [dict get $figures hold])}
}

proc lost_slack {before after} {
  expr {[shortfall $after] > [shortfall $before] || [dict get $after limits] > [dict get $before limits]}
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set kept_files {odb def v paths.rpt hold.rpt limits.rpt figures.csv}

# The design, reports and figures of the route step (route) or of the last
# kept round (eco.kept) become the ECO's own.
proc restore {prefix reason} {
  global build kept_files
  puts "eco: $reason; the design of $prefix stands"
  foreach suffix $kept_files {
    file copy -force $build/$prefix.$suffix $build/eco.$suffix
  }
  set figures [split [string trim [read_text $build/eco.figures.csv]] ,]
  lassign $figures stage wns tns hold overflow drc area
  set out [open $build/eco.figures.csv w]
  puts $out [join [lreplace $figures 0 0 eco] ,]
  close $out
  puts "figures eco: WNS $wns ps, TNS $tns ps, hold $hold ps, area $area um2"
}

proc eco_round {round} {
  global build
  set block [ord::get_db_block]

  # edit
  remove_fillers
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_signature $net]
    }
  }

  global_route -start_incremental
  repair_design -max_wire_length $::max_wire_length -case_ports {*}$::limit_margins
  # No logic is rebuilt on the routed design, where a port that lost its
  # buffer could no longer be mended.
  repair_timing -setup -setup_margin $::setup_margin -skip_remap
  repair_timing -hold -hold_margin $::hold_margin
  mend_port_buffers $::port_buffer_cell

  # Unchanged cells are locked while the new and resized ones are placed,
  # so that the wires around them stay as routed.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires come off every net whose pins changed or moved.
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_signature $net]} {
      dict set touched $name $net
    }
  }
  set unwired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco round $round: $changed cells new, resized or moved, $unwired nets unwired"
  global_route -end_incremental

  # route and fill
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1
  if {$::fill_rows} {
    filler_placement $::filler_cells
  }
  global_connect
  check_placement -verbose
  set ::route_violations [regexp -all {violation type} [read_text $build/eco.drc.rpt]]
  hook route_finish
  check_antennas -report_file $build/eco.antenna.rpt

  # The outputs are written before extraction, which drops the router's
  # patches in some layout tools.
  save_stage eco
  write_def $build/eco.def
  write_verilog $build/eco.v
  return $changed
}

set start [clock seconds]
set kept [time_extracted route]
set kept_prefix route
set changed_cells 0
set rounds 0

# rounds
for {set round 1} {$round <= $eco_rounds && ![meets_margins $kept]} {incr round} {
  set changed [eco_round $round]
  incr rounds
  set after [time_extracted round$round]
  puts [format "eco round %d: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells changed" $round \
    [dict get $kept setup] [dict get $after setup] [dict get $kept hold] [dict get $after hold] $changed]
  if {[lost_slack $kept $after]} {
    restore $kept_prefix "round $round lost slack"
    break
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $build/eco.paths.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $build/eco.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.limits.rpt
  record_stage eco - $::route_violations
  set kept $after
  incr changed_cells $changed
  if {$round < $eco_rounds && ![meets_margins $after]} {
    foreach suffix $kept_files {
      file copy -force $build/eco.$suffix $build/eco.kept.$suffix
    }
    set kept_prefix eco.kept
  }
}
if {$rounds == 0} {
  restore route "nothing to repair, setup and hold meet the margins ($setup_margin ps, $hold_margin ps)\
    and no pin is over a limit"
}
puts [format "eco: setup %.1f ps, hold %.1f ps, %d cells changed in all, %d s" \
  [dict get $kept setup] [dict get $kept hold] $changed_cells [expr {[clock seconds] - $start}]]

hook eco_checks
