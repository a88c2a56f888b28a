# Read-back of the hand-off views in a fresh timer session

set failures {}
set report [open $::env(REPORT) w]

# what a standalone constraints file may hold
set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
}
set sdc_queries {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
  get_lib_pins get_libs get_nets get_pins get_ports list
}

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# Runs a read with the session's messages captured. Any warning or error
# fails the check, since the timer only warns where a port, pin or cell named
# in a file is missing and then goes on without it. A message that names one
# of the accepted cells is noted instead.
proc read_clean {label command {accepted {}}} {
  set status [catch {with_output_to_variable messages $command} result]
  set complaints 0
  foreach line [split $messages "\n"] {
    if {![regexp -nocase {warning|error} $line]} continue
    set known 0
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
      if {$word in $accepted} {
        set known 1
      }
    }
    if {$known} {
      note "$label: accepted [string trim $line]"
    } else {
      fail "$label: [string trim $line]"
      incr complaints
    }
  }
  if {$status && !$complaints} {
    fail "$label: $result"
  }
  if {!$status && !$complaints} {
    note "read $label"
  }
  return [expr {!$status}]
}

proc finish {} {
  if {[llength $::failures]} {
    note "FAIL [llength $::failures] problems"
    close $::report
    exit 1
  }
  note "PASS"
  close $::report
  exit 0
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
  if {[llength $::failures]} {
    finish
  }
}

# {pin direction} of every bit of a Liberty cell, power and ground included
proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set pins [$bit name] [get_property $bit direction]
    }
  }
  $ports finish
  return $pins
}

# {pin direction} of an abstract's pins, in Liberty's words
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
      POWER { set direction power }
      GROUND { set direction ground }
      default {
        set direction [string map {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
      }
    }
    dict set pins [$mterm getName] $direction
  }
  return $pins
}

proc check_abstract {} {
  set block $::env(VIEW_BLOCK)
  set lef $::env(VIEW_LEF)
  set libs $::env(VIEW_LIBS)
  set top_layer $::env(VIEW_TOP_LAYER)
  need_files [concat $::env(TECH_LEF) $lef $libs]

  read_clean "technology LEF" [list read_lef $::env(TECH_LEF)]
  if {![read_clean $lef [list read_lef $lef]]} {
    finish
  }
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    fail "$lef holds no macro $block"
    finish
  }

  # abstract
  if {[$master getType] ne "BLOCK"} {
    fail "$block is of class [$master getType], not BLOCK"
  }
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend obstructed [$layer getRoutingLevel]
    if {[$layer getRoutingLevel] > $top_level} {
      fail "obstruction on [$layer getName], above $top_layer"
    }
  }
  for {set level 1} {$level <= $top_level} {incr level} {
    if {$level ni $obstructed} {
      fail "no obstruction on routing layer $level (the abstract must block M1 to $top_layer)"
    }
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        incr shapes
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          fail "pin [$mterm getName] has a shape on [$layer getName], above $top_layer"
        }
      }
    }
    if {!$shapes} {
      fail "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getSigType]
    }
  }
  foreach kind {POWER GROUND} {
    if {$kind ni $supplies} {
      fail "no [string tolower $kind] pin in the abstract"
    }
  }
  set lef_side [lef_pins $master]
  note "abstract: [dict size $lef_side] pins, obstructions on routing layers [lsort -integer -unique $obstructed]"

  # timing views, each against the abstract
  foreach lib $libs {
    if {![read_clean $lib [list read_liberty $lib]]} continue
    set cell NULL
    foreach library [get_libs *] {
      if {[file normalize [$library filename]] eq [file normalize $lib]} {
        set cell [$library find_liberty_cell $block]
      }
    }
    if {$cell eq "NULL"} {
      fail "$lib holds no cell $block"
      continue
    }
    set lib_side [liberty_pins $cell]
    set before [llength $::failures]
    dict for {pin direction} $lib_side {
      if {![dict exists $lef_side $pin]} {
        fail "[file tail $lib]: pin $pin is missing from the abstract"
      } elseif {[dict get $lef_side $pin] ne $direction} {
        fail "[file tail $lib]: pin $pin is $direction, the abstract has [dict get $lef_side $pin]"
      }
    }
    dict for {pin direction} $lef_side {
      if {![dict exists $lib_side $pin]} {
        fail "[file tail $lib]: abstract pin $pin is missing from the timing view"
      }
    }
    if {[llength $::failures] == $before} {
      note "[file tail $lib]: [dict size $lib_side] pins, the same as the abstract's"
    }
  }
}

proc check_constraints {} {
  set block $::env(VIEW_BLOCK)
  set netlist $::env(VIEW_NETLIST)
  set sdc $::env(VIEW_SDC)
  need_files [concat $::env(VIEW_LEFS) $::env(VIEW_LIBS) $netlist $sdc]

  # The file must stand alone: every command a constraint, every figure a
  # number, and nothing read from another file. Braced names are taken out
  # first, since a register's name may hold a dollar sign.
  set source [open $sdc]
  set number 0
  set command ""
  while {[gets $source line] >= 0} {
    incr number
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    regexp {^\S+} $bare name
    set plain [expr {$name in $::sdc_commands && ![regexp {\$} $bare]}]
    foreach query [regexp -all -inline {\[\s*[^\s\]]*} $bare] {
      if {[string trimleft $query "\[ \t"] ni $::sdc_queries} {
        set plain 0
      }
    }
    if {!$plain} {
      fail "$sdc line $number is not a plain constraint: [string range $text 0 100]"
    }
  }
  close $source

  foreach lef $::env(VIEW_LEFS) {
    read_clean [file tail $lef] [list read_lef $lef]
  }
  foreach lib $::env(VIEW_LIBS) {
    read_clean [file tail $lib] [list read_liberty $lib]
  }
  if {![read_clean [file tail $netlist] [list read_verilog $netlist]]} {
    finish
  }

  # Fill, decap and tap cells have no timing view in the kit, and the netlist
  # holds them, so the link may name them and nothing else.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && ![llength [get_lib_cells -quiet */[$master getName]]]} {
        lappend physical [$master getName]
      }
    }
  }
  if {![read_clean "link of $block" [list link_design $block] $physical]} {
    finish
  }
  read_clean [file tail $sdc] [list read_sdc $sdc]

  set clocks [llength [all_clocks]]
  if {!$clocks} {
    fail "$sdc defines no clock"
  }
  note "constraints: $clocks clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs,\
    [llength [get_cells *]] instances"
}

switch $::env(VIEW_CHECK) {
  abstract { check_abstract }
  constraints { check_constraints }
  default { fail "unknown check $::env(VIEW_CHECK)" }
}
finish
