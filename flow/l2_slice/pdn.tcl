# l2_slice power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_slice/setup.tcl

read_db $build/floorplan.odb
read_corner SS $macro_libs
read_timing $::env(SDC_FILE)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps up the channel, M6 straps across the whole slice.
# The supply pins are the M6 straps at the long edges. Straps sit on routing
# tracks, so that each pair costs the read and write buses of the channel only
# the tracks that it covers.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $channel_strap_pitch -offset 0.3 \
  -extend_to_boundary -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Over each macro, M5 straps at a fine pitch cross its M4 supply stripes.
define_pdn_grid -name macros -macro -cells [join $macro_names |] -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3 \
  -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# checks
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/pdn.$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

hook pdn_checks
record_stage pdn
save_stage pdn
