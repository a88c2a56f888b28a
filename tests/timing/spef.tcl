# Placement estimate of a level's parasitics, as a stand-in for extracted ones

set platform $::env(PLATFORM_DIR)
read_db $::env(DESIGN)

# The kit's libraries set the units that the file is written in.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
