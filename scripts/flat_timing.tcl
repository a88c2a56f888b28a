# Flat setup and hold of the top with every slice netlist, one corner and mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP_MODULE)
set block $::env(BLOCK_MODULE)
set path_count $::env(PATH_COUNT)
set min_annotated $::env(MIN_ANNOTATED)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set summary [open $out_dir/summary.rpt w]
fconfigure $summary -buffering line

proc note {text} {
  puts $text
  puts $::summary $text
}

# Exit 2 for a run that can't be judged, 3 for negative slack.
proc stop {code text} {
  note "FAIL $text"
  close $::summary
  exit $code
}

proc readable {file} {
  expr {[file isfile $file] && [file size $file] > 0}
}

note "flat timing of $top, corner $corner, mode $mode"

# inputs
set platform $::env(PLATFORM_DIR)
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # FF holds two SIMPLE RVT releases, and the first by name matches the other corners
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$found eq {}} {
      stop 2 "no $group $vt library for corner $corner"
    }
    lappend libs [lindex $found 0]
  }
}
foreach name $::env(MACRO_NAMES) {
  lappend libs $platform/lib/NLDM/$name.lib
}

set sdc $::env(SDC_FILE)
set top_netlist $::env(TOP_NETLIST)
set block_netlist $::env(BLOCK_NETLIST)
set top_spef $::env(TOP_SPEF)
set block_spef $::env(BLOCK_SPEF)
set inputs [list $sdc $top_netlist $block_netlist {*}$libs]
foreach spef [list $top_spef $block_spef] {
  if {$spef ne "none"} {
    lappend inputs $spef
  }
}
foreach file $inputs {
  if {![readable $file]} {
    stop 2 "missing input $file"
  }
}
note "netlists: $top_netlist, $block_netlist"
note "parasitics: $top_spef, $block_spef"
note "constraints: $sdc"

foreach lib $libs {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

set slices [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
if {$slices eq {}} {
  stop 2 "$top holds no instance of $block"
}
note "$block instances: [llength $slices] ([join $slices {, }])"

# parasitics, each slice copy under its own instance
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$block_spef ne "none"} {
  foreach slice $slices {
    read_spef -path $slice $block_spef
  }
}

# Drivers without parasitics, counted by level against the nets of that
# level. A net that crosses a slice edge counts at the level of its driver.
# Drivers of nets without a load (unread inputs, spare outputs, ties) are
# counted apart, since an extractor writes no parasitics for them.
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first ne $name && $first in $::slices} {
    return $first
  }
  return top
}

proc loaded {name} {
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {{} NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]] > 0}
}

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts [dict create]
set found [dict create]
set listed [dict create missing 0 partial 0]
set counting ""
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set counting missing
    dict set found missing $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set counting partial
    dict set found partial $count
  } elseif {$line ne "" && $counting ne ""} {
    dict incr listed $counting
    set kind [expr {$counting eq "missing" && ![loaded $line] ? "unloaded" : $counting}]
    dict incr counts [list [level_of $line] $kind]
  }
}
if {[dict size $found] != 2 || $found ne $listed} {
  stop 2 "annotation report unreadable: counts $found, drivers listed $listed"
}

note ""
note "parasitics"
note [format "  %-12s %8s %12s %8s %9s %10s" level nets unannotated partial unloaded annotated]
set under {}
foreach level [list top {*}$slices] {
  if {$level eq "top"} {
    set spef $top_spef
    set nets [llength [get_nets *]]
  } else {
    set spef $block_spef
    current_instance $level
    set nets [llength [get_nets *]]
    current_instance
  }
  set figures {}
  foreach kind {missing partial unloaded} {
    lappend figures [expr {[dict exists $counts [list $level $kind]] ? [dict get $counts [list $level $kind]] : 0}]
  }
  lassign $figures unannotated part unloaded
  set share [expr {$nets ? 1.0 - double($unannotated + $part) / $nets : 0.0}]
  note [format "  %-12s %8d %12d %8d %9d %9.1f%%" $level $nets $unannotated $part $unloaded [expr {100.0 * $share}]]
  if {$spef ne "none" && $share < $min_annotated} {
    lappend under [format "%s %.1f%%" $level [expr {100.0 * $share}]]
  }
}
if {$under ne {}} {
  stop 2 "parasitics annotate under [expr {100.0 * $min_annotated}]% of the nets: [join $under {, }]"
}

# constraints, with the port budgets measured on the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $out_dir/hold.rpt

# A slack past 1e20 means that no path was constrained.
proc figure {value name} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop 2 "no constrained path for $name"
  }
  return $value
}

set wns [figure [sta::worst_slack -max] setup]
set tns [figure [sta::total_negative_slack -max] setup]
set whs [figure [sta::worst_slack -min] hold]
set ths [figure [sta::total_negative_slack -min] hold]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

note ""
note [format "setup: WNS %.1f ps, TNS %.1f ps, failing endpoints %d" $wns $tns $setup_failing]
note [format "hold: worst slack %.1f ps, THS %.1f ps, failing endpoints %d" $whs $ths $hold_failing]

# levels a path passes through, in order
proc path_levels {end} {
  set passed {}
  foreach point [get_property $end points] {
    set level [level_of [get_full_name [get_property $point pin]]]
    if {[lindex $passed end] ne $level} {
      lappend passed $level
    }
  }
  return $passed
}

proc list_paths {title ends} {
  global path_count
  note ""
  note $title
  note [format "  %9s  %-7s  %-s" slack crosses "startpoint -> endpoint (levels)"]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set passed [path_levels $end]
    note [format "  %9.1f  %-7s  %s -> %s (%s)" [get_property $end slack] \
      [expr {[llength [lsort -unique $passed]] > 1 ? "yes" : "no"}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [join $passed { > }]]
  }
}

# Port paths can fill the first lists, so paths through slice pins are listed apart too.
set edge_pins [get_pins -of_objects [get_cells $slices]]
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack]
  if {$ends eq {}} {
    stop 2 "no $name paths to list"
  }
  list_paths "worst $name paths" $ends
}
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {$ends eq {}} {
    stop 2 "no $name paths across a slice edge"
  }
  list_paths "worst $name paths across a slice edge" $ends
}

note ""
set misses {}
if {$wns < 0} {
  lappend misses [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints" $wns $tns $setup_failing]
}
if {$whs < 0} {
  lappend misses [format "hold %.1f ps, THS %.1f ps, %d endpoints" $whs $ths $hold_failing]
}
if {$misses ne {}} {
  stop 3 "$corner $mode: [join $misses {; }]"
}
note "PASS $corner $mode"
close $summary
