# l2_slice floorplan: outline, macros, pins, taps and scan flops

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_slice/setup.tcl

read_physical $macro_lefs
read_corner SS $macro_libs
read_verilog $build/synth.v
link_design $top
read_timing $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros and cell area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc find_macros {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# the SRAM columns: one check macro, then banks 0 to 3
set columns {}
foreach half {0 1} {
  set column [find_macros "^u_check_h${half}\[./\]u_macro$"]
  foreach bank {0 1 2 3} {
    lappend column {*}[find_macros "^u_data_b${bank}_h${half}\[./\]u_macro$"]
  }
  if {[llength $column] != 5} {
    fail "half $half has [llength $column] of its 5 data and check macros"
  }
  lappend columns $column
}
set tag [find_macros {^u_tag[./]u_macro$}]
set state [find_macros {^u_state[./]u_macro$}]
if {[llength $tag] != 1 || [llength $state] != 1} {
  fail "tag or state macro not found"
}

# Outline. The height is the SRAM column and the south band. The width gives the
# planned utilization with macros counted, and no less than the channel needs for
# the tag macro and its two gaps.
set macro_area 0.0
foreach inst $macros {
  lassign [macro_size $inst] width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set column_width 0.0
set column_height 0.0
foreach inst [lindex $columns 0] {
  lassign [macro_size $inst] width height
  set column_width [expr {max($column_width, $width)}]
  set column_height [expr {$column_height + $height}]
}
lassign [macro_size $tag] tag_width tag_height
lassign [macro_size $state] state_width state_height

set row_height 0.27
set site_width 0.054
set column_height [expr {$column_height + ([llength [lindex $columns 0]] - 1) * $macro_gap}]
set die_height [expr {ceil(($column_height + $south_band) / (2 * $row_height)) * 2 * $row_height + 2 * $edge_margin}]
set width_for_area [expr {($macro_area + $cell_area) / ($utilization * $die_height)}]
set width_for_channel [expr {2 * $column_width + $tag_width + $tag_east_gap + $tag_west_gap}]
set die_width [expr {max($width_for_area, $width_for_channel)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
puts [format "outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2, width for area %.2f, for channel %.2f" \
  $die_width $die_height $cell_area $macro_area $width_for_area $width_for_channel]

# The core stops short of the short edges, so that the pins there leave the top
# and bottom rails room to meet their M5 straps.
set core_top [expr {$die_height - $edge_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $edge_margin $die_width $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# Columns run flush with the long edges and the north edge. West macros are
# mirrored so that both columns face their pins into the channel. Every macro
# sits on the M4 track pitch, so that its pins meet tracks.
set macro_pitch_y 0.048
set column_x [list 0.0 [expr {$die_width - $column_width}]]
set column_orient {MY R0}
foreach column $columns x $column_x orient $column_orient {
  set top_y $core_top
  foreach inst $column {
    lassign [macro_size $inst] width height
    set y [expr {floor(($top_y - $height) / $macro_pitch_y) * $macro_pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set top_y [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_gap}]
  }
}

# The tag macro sits at the north end of the channel and faces the wider gap to
# its west. The state macro under it faces east.
set channel_west $column_width
set channel_east [expr {$die_width - $column_width}]
set tag_x [expr {$channel_east - $tag_east_gap - $tag_width}]
set tag_y [expr {floor(($core_top - $tag_north_gap - $tag_height) / $macro_pitch_y) * $macro_pitch_y}]
place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation R0
set state_x [expr {$tag_x + ($tag_width - $state_width) / 2}]
set state_y [expr {floor(($tag_y - $state_gap - $state_height) / $macro_pitch_y) * $macro_pitch_y}]
place_macro -macro_name [$state getName] -location [list $state_x $state_y] -orientation MY

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Soft blockages beside the macro pins keep room for the hold buffers that the
# SRAM inputs need after the clock tree (about 70 ps, some five buffers a pin).
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set strip [expr {[$inst getName] eq [$tag getName] || [$inst getName] eq [$state getName] ? $hold_strip_tag : $hold_strip_data}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $strip}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $halo - $strip}] $y0 [expr {$x0 - $halo}] $y1] -soft
  }
}

# pins
set north_pins [ordered_pins $north_ports]
set south_pins [ordered_pins $south_ports]
require_edges [concat $north_pins $south_pins]
place_edge_pins $north_pins north [expr {$channel_west + $halo}] [expr {$channel_east - $halo}] $pin_layers
place_edge_pins $south_pins south 2.0 [expr {$die_width - 2.0}] $pin_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Rows in the gaps beside the tag and state macros are shorter than the tap step,
# and tapcell leaves some of them without a tap.
tap_short_rows $tap_cell

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

hook floorplan_checks
record_stage floorplan
save_stage floorplan
