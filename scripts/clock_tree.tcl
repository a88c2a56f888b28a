# Insertion delay and skew of each clock on a database with a built tree, one corner a session

set level $::env(LEVEL)
set corner $::env(CORNER)
set design $::env(DESIGN)
set skew_limit $::env(SKEW_LIMIT)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set summary [open $out_dir/clock_tree.rpt w]
fconfigure $summary -buffering line

proc note {text} {
  puts $text
  puts $::summary $text
}

# Exit 2 for a run that can't be judged, 3 for a tree that misses its limits.
proc stop {code text} {
  note "FAIL $text"
  close $::summary
  exit $code
}

proc readable {file} {
  expr {[file isfile $file] && [file size $file] > 0}
}

note "clock tree of $level, corner $corner, from $design"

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
set macro_libs $::env(MACRO_LIBS)
set macro_lefs $::env(MACRO_LEFS)
set sdc $::env(SDC_FILE)
set spef $::env(SPEF)
set inputs [list $design $sdc {*}$libs {*}$macro_libs]
if {[file extension $design] eq ".def"} {
  lappend inputs {*}$macro_lefs
}
if {$spef ne "none"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![readable $file]} {
    stop 2 "missing input $file"
  }
}
note "constraints: $sdc"
# Parasitics written before the design are of another netlist, and the timer
# only warns about the nets they miss.
if {$spef ne "none" && [file mtime $spef] < [file mtime $design]} {
  stop 2 "parasitics $spef are older than $design"
}

if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
foreach lib [list {*}$libs {*}$macro_libs] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne "none"} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  # Clock nets are routed on M4 to M6, well under the platform's clock estimate.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# block and SRAM masters
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# Sinks by kind. A register whose output is a clock (a divider) is part of
# the tree, not one of its sinks. A macro's clock pins are those its Liberty
# marks as clocks, since the register query misses the second clock of the
# register file.
set sinks [dict create]
set gates 0
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $block_masters} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    incr gates
  } else {
    dict lappend sinks registers $pin
  }
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ni $block_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_lib_pins -quiet $master/[get_property $pin lib_pin_name]]
    if {$port ne {} && [get_property $port is_clock]} {
      dict lappend sinks $master $pin
    }
  }
}
if {![dict exists $sinks registers]} {
  stop 2 "no register clock pins in $level"
}

# clock edge times
set edges [dict create]
foreach clock [all_clocks] {
  dict set edges [get_name $clock] [lmap time [$clock waveform] {sta::time_sta_ui $time}]
}
set falling {}
foreach clock [all_clocks] {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}

# arrivals midway between early and late, by clock and kind
set arrivals [dict create]
set unclocked {}
dict for {kind pins} $sinks {
  foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {$clocks eq {}} {
      lappend unclocked "$name ($kind)"
      continue
    }
    set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
    set arrival [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2}]
    foreach clock $clocks {
      set clock_name [get_name $clock]
      set offset [lindex [dict get $edges $clock_name] [expr {$edge eq "fall"}]]
      dict lappend arrivals [list $clock_name $kind] [expr {$arrival - $offset}]
    }
  }
}

# A clock source that drives more than 64 pins itself has no tree.
set flat_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set loads [llength [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]]
    if {$loads > 64} {
      lappend flat_roots "[get_full_name $source] ($loads loads)"
    }
  }
}

note ""
note [format "%-8s %-20s %7s %9s %9s %9s %9s" clock sinks pins min mean max spread]
set misses {}
foreach key [lsort -index 0 [lsort -index 1 [dict keys $arrivals]]] {
  lassign $key clock kind
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note [format "%-8s %-20s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $times] $low $mean $high \
    [expr {$high - $low}]]
  if {$kind eq "registers" && $high - $low > $skew_limit} {
    lappend misses [format "%s register skew %.1f ps over %s ps" $clock [expr {$high - $low}] $skew_limit]
  }
}
if {$gates} {
  note ""
  note "registers left out as part of the tree (dividers): $gates"
}
note "arrivals in ps from the clock edge, midway between early and late"

if {$flat_roots ne {}} {
  stop 2 "no clock tree: [join $flat_roots {, }]"
}
if {$unclocked ne {}} {
  note ""
  note "unclocked pins: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] {
    note "  $name"
  }
  lappend misses "[llength $unclocked] clock pins unclocked"
}
if {$misses ne {}} {
  stop 3 "$level $corner: [join $misses {; }]"
}
note "PASS $level $corner"
close $summary
