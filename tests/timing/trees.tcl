# A quick clock tree on the placed slice, and a copy with one register clock pin left open

set platform $::env(PLATFORM_DIR)
read_db $::env(DESIGN)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R
write_db $::env(OUT_DIR)/l2_slice.tree.odb

set opened ""
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
    $clock_pin disconnect
    set opened [$inst getName]
    break
  }
}
if {$opened eq ""} {
  error "no register with a CLK pin"
}
puts "clock pin left open: $opened/CLK"
write_db $::env(OUT_DIR)/l2_slice.unclocked.odb
