# Procedures common to the layout steps

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set flow     $::env(FLOW_DIR)

proc read_physical {macros} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macros {
    read_lef $lef
  }
}

# One corner a session: signoff reads each corner alone, and mixing them
# hands the slow clock-to-output to the fast views.
proc read_corner {corner macro_libs} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # FF has a later SIMPLE RVT release beside the one the other corners match
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for the steps that repair setup and
# hold together. Macros with a fast view give it in fast_libs; the SRAM views
# are typical only and serve both corners.
proc read_corners {macro_libs {fast_libs {}}} {
  global platform
  define_corners SS FF
  set ::corner_libs [dict create SS {} FF {}]
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        corner_liberty $corner \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
  }
  if {$fast_libs ne {}} {
    foreach lib $macro_libs {
      corner_liberty SS $lib
    }
    foreach lib $fast_libs {
      corner_liberty FF $lib
    }
    return
  }
  # A library name may be read once a session, so the fast corner reads a
  # run-time copy of each view under a name of its own.
  global build
  file mkdir $build/corner_libs
  foreach lib $macro_libs {
    corner_liberty SS $lib
    set source [open $lib]
    set text [read $source]
    close $source
    regexp {library\s*\(\s*"?([^)"\s]+)"?\s*\)} $text -> name
    set copy $build/corner_libs/[file rootname [file tail $lib]].FF.lib
    set sink [open $copy w]
    puts -nonewline $sink [regsub {library\s*\(\s*"?[^)"\s]+"?\s*\)} $text "library (${name}_FF)"]
    close $sink
    corner_liberty FF $copy
  }
}

# reads one view for a corner, and keeps its file for the test mode's scenes
proc corner_liberty {corner lib} {
  read_liberty -corner $corner $lib
  dict lappend ::corner_libs $corner $lib
}

proc read_timing {sdc} {
  global platform
  # The functional mode is named before anything is set in it, since naming
  # the first mode drops what the default one holds (see read_modes).
  set_mode func
  read_sdc $sdc
  flow_limits
  source $platform/setRC.tcl
  # Clock nets are routed on M4 to M6, whose resistance is well under the
  # platform's clock estimate.
  set_wire_rc -clock -layer M5
}

# Both modes, for the steps that repair with the tree built: the functional
# constraints (sdc) and the scan shift constraints beside them, each timed at
# both corners. Without the shift mode, paths that only shift times (a reset
# pin that reaches its synchronizer's asynchronous pins, with a hold bound in
# shift and none in functional mode) get no hold repair.
proc read_modes {sdc} {
  global platform
  set shift [regsub {\.func\.sdc$} $sdc .shift.sdc]
  # The first mode named takes the place of the default one, with its scenes,
  # and drops its constraints; the functional ones are read again here.
  set_mode func
  read_sdc $sdc
  flow_limits
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  if {$shift eq $sdc || ![file exists $shift]} {
    fail "no shift mode constraints beside $sdc"
  }
  set_mode shift
  foreach corner {SS FF} {
    if {[scene_missing ${corner}_shift]} {
      define_scene ${corner}_shift -mode shift -liberty [dict get $::corner_libs $corner]
    }
  }
  read_sdc $shift
  flow_limits
  set_propagated_clock [all_clocks]
  set_mode func
}

proc hook {name} {
  set file [file join $::env(HOOKS_DIR) $name.tcl]
  if {[file exists $file]} {
    source $file
  }
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# one line of figures a stage: stage, WNS, TNS, hold, overflow, DRC count, area
proc record_stage {stage {overflow -} {drc -}} {
  global build
  set wns [format %.1f [sta::worst_slack -max]]
  set tns [format %.1f [sta::total_negative_slack -max]]
  set hold [format %.1f [sta::worst_slack -min]]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [format %.1f [expr {$area / $dbu / $dbu}]]
  set out [open $build/$stage.figures.csv w]
  puts $out "$stage,$wns,$tns,$hold,$overflow,$drc,$area"
  close $out
  puts "figures $stage: WNS $wns ps, TNS $tns ps, hold $hold ps, area $area um2"
}

proc ordered_pins {names} {
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {$bits eq {}} {
      fail "no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

proc require_edges {pins} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact $pins [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      fail "port [$bterm getName] has no edge"
    }
  }
}

# Pins alternate between the layers and are snapped to each layer's tracks.
proc place_edge_pins {pins edge x0 x1 layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  set step [expr {($x1 - $x0) / $count}]
  set y [expr {double($edge eq "north" ? [$die yMax] : [$die yMin]) / $dbu}]
  set tracks [dict create M3 {0.009 0.036} M5 {0.012 0.048} M7 {0.016 0.064}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# A row that tapcell left without a tap (rows shorter than about 14 um beside a
# macro) gets one in its middle.
proc tap_short_rows {tap_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }
  set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
  set taps_added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set tapped 1
        }
      }
    }
    if {!$tapped} {
      set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site_dbu) * $site_dbu}]
      set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr taps_added]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus LOCKED
    }
  }
  puts "taps added in short rows: $taps_added"
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc scene_missing {name} {
  foreach scene [get_scenes] {
    if {[get_name $scene] eq $name} {
      return 0
    }
  }
  return 1
}

# Every port that switches gets a buffer of its own, kept with dont_touch:
# setup repair otherwise takes some of them out again (slice cl_snp_rsp_ready,
# top cl_req_valid and rst_n in the first routed layouts), and sign-off wants a
# buffer between each port and its logic.
proc buffer_ports_kept {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  buffer_ports
  set kept 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
  # The wire between a port and its buffer is kept too: logic that repair
  # remaps may otherwise take the port's own net as an input (slice
  # cl_rsp_ready and cl_snp_rsp_ready, with the buffer kept beside them).
  set nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && ![dict exists $before [[[lindex $iterms 0] getInst] getName]]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  puts "port buffers kept: $kept, port nets kept: $nets"
}

# The flow holds itself to a tighter slew limit than the constraints give.
# Sign-off's extraction read up to 6% more slew than the router's (339.5 ps on
# the 320 ps limit, at seven pins behind one INVx1 that setup repair had
# sized), and the routed repair calls repair_design, with its margins, only
# where a limit is broken in its own reading.
proc flow_limits {} {
  if {[info exists ::flow_max_transition]} {
    set_max_transition $::flow_max_transition [current_design]
  }
}

# Logic that setup repair rebuilds can still take an input port's own net as an
# input, and the port's buffer then goes with its last load (slice
# cl_rsp_ready). Each input port but the clocks and those held by case
# analysis (unbuffered_ports) that meets logic with no buffer or inverter
# between gets a new kept buffer that takes all of its loads. The layout steps
# call this after their last repair.
proc mend_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set mended {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::unbuffered_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    set logic 0
    foreach iterm $iterms {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    $net setDoNotTouch 0
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_mend]
    set_dont_touch $buffer
    $net setDoNotTouch 1
    lappend mended [$bterm getName]
  }
  puts "port buffers mended: [llength $mended] $mended"
}
