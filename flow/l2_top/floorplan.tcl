# l2_top floorplan: eight slices in a row between the spine bands

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_top/setup.tcl

read_physical $block_lefs
read_corner SS $macro_libs
read_verilog $build/synth.v
link_design $top
read_timing $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slice_insts {}
for {set index 0} {$index < $slices} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "l2_slice"} {
    fail "u_slice$index is not an l2_slice block"
  }
  lappend slice_insts $inst
}
set slice_master [[lindex $slice_insts 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Outline: the row of slices with its channels, the two spine bands, and a margin
# at the long ends.
set row_height 0.27
set site_width 0.054
set die_width [expr {$slices * $slice_width + ($slices - 1) * $channel + 2 * $side_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {$slice_height + $north_band + $south_band}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "outline %.3f x %.3f um: slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

set core_top [expr {$die_height - $edge_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $edge_margin $die_width $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# Slices in R0, on the M4 track pitch, with the south band under them.
set macro_pitch_y 0.048
set slice_y [expr {round($south_band / $macro_pitch_y) * $macro_pitch_y}]
set x $side_margin
foreach inst $slice_insts {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $slice_width + $channel}]
}

# Pins in the middle of each short edge, where the spines meet the ports.
set north_pins [ordered_pins $north_ports]
set south_pins [ordered_pins $south_ports]
require_edges [concat $north_pins $south_pins]
set span_start [expr {$die_width * (1 - $pin_span) / 2}]
set span_end [expr {$die_width - $span_start}]
place_edge_pins $north_pins north $span_start $span_end $pin_layers
place_edge_pins $south_pins south $span_start $span_end $pin_layers

# Rows in the channels between slices hold the repeaters of the nets between
# the bands and the clock trunk. They are shorter than the tap step, so each
# gets a tap of its own.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo
tap_short_rows $tap_cell

source $::env(FLOW_DIR)/scan_swap.tcl

hook floorplan_checks
record_stage floorplan
save_stage floorplan
