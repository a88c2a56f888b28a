# l2_top power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/l2_top/setup.tcl

read_db $build/floorplan.odb
read_corner SS $macro_libs
read_timing $::env(SDC_FILE)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the bands, M7 straps cross them, and an M8/M9
# mesh takes the bumps. The supply pins are on M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias up from M6 and between M8 and M9 keep the deck's cut spacing only at
# these pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each slice gets M7 straps of its own, in step with its edges, which meet its
# M6 supply pins below and the M8 mesh above. Core straps crossing a slice edge
# would land only part of their vias.
define_pdn_grid -name slices -macro -cells l2_slice -halo 0
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.32 -pitch $slice_m7_pitch -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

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
