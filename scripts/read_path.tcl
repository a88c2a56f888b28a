# Worst setup slack of the paths from the data macros' read ports, one corner a session

proc fail {text} {
  puts "FAIL $text"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {file} {
  expr {[file isfile $file] && [file size $file] > 0}
}

set corner [setting CORNER]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC_FILE]

# inputs
set platform [setting PLATFORM_DIR]
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # FF holds two SIMPLE RVT releases, and the first by name matches the other corners
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$found eq {}} {
      fail "no $group $vt library for corner $corner"
    }
    lappend libs [lindex $found 0]
  }
}
foreach name [setting MACRO_NAMES {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}] {
  lappend libs $platform/lib/NLDM/$name.lib
}
foreach file [list $netlist $spef $sdc {*}$libs] {
  if {![readable $file]} {
    fail "missing input $file"
  }
}

# the kit's timing groups on output pins, warned once a group
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design [setting TOP_MODULE l2_slice]
read_spef $spef

# Drivers without parasitics, against all nets. A SPEF of another layout
# leaves most of them bare.
sta::with_output_to_variable annotation {report_parasitic_annotation}
set bare 0
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr bare $count
    incr counted
  }
}
if {$counted != 2} {
  fail "annotation report unreadable"
}
set nets [llength [get_nets *]]
set annotated [expr {$nets ? 1.0 - double($bare) / $nets : 0.0}]
set min_annotated [setting MIN_ANNOTATED 0.95]
if {$annotated < $min_annotated} {
  fail [format "parasitics annotate %.1f%% of %d nets, under %.0f%%" \
    [expr {100.0 * $annotated}] $nets [expr {100.0 * $min_annotated}]]
}

# constraints, with the port budgets measured on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# read ports of the data macros
set read_macro [setting READ_MACRO fakeram_256x128]
set read_pin [setting READ_PIN rd_out]
set macros [get_cells -quiet -filter "ref_name == $read_macro" *]
if {$macros eq {}} {
  fail "no instance of $read_macro in $netlist"
}
set pins {}
foreach macro $macros {
  lappend pins {*}[get_pins -quiet [get_full_name $macro]/$read_pin*]
}
if {$pins eq {}} {
  fail "no $read_pin pins on the $read_macro instances"
}

set path_count [setting PATH_COUNT 5]
set ends [find_timing_paths -path_delay max -through $pins -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
if {$ends eq {}} {
  fail "no setup path through a $read_pin pin of $read_macro"
}
set worst [get_property [lindex $ends 0] slack]
# A slack past 1e20 means that no path was constrained.
if {![string is double -strict $worst] || abs($worst) > 1e20} {
  fail "no constrained path through a $read_pin pin of $read_macro"
}

proc read_port {end} {
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match "*/$::read_pin*" $name]} {
      return $name
    }
  }
  fail "the path to [get_full_name [get_property $end endpoint]] passes no $::read_pin pin"
}

puts [format "read path, corner %s: %d %s macros, %d read pins, parasitics on %.1f%% of %d nets" \
  $corner [llength $macros] $read_macro [llength $pins] [expr {100.0 * $annotated}] $nets]
puts "netlist $netlist"
puts "parasitics $spef"
puts "constraints $sdc"
puts [format "%9s  %s" slack "read port -> endpoint"]
foreach end $ends {
  puts [format "%9.1f  %s -> %s" [get_property $end slack] [read_port $end] \
    [get_full_name [get_property $end endpoint]]]
}
puts [format "worst read-path setup slack %.1f ps" $worst]
