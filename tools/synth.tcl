# Synthesis of one level at the slow corner (gatesyn script)

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# slow corner, RVT first so that flops and ties come from it
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Plain flops map to DFFHQN, whose scan twin SDFH the layout swaps in (DFFHQx4
# has none), and the synchronizers' flops to DFFASRHQN. Scan cells and latches
# come only from the RTL. Of the clock gates only ICGx1 in RVT is free, for the
# gates that synthesis infers from register enables.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3*
  ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count $::env(SYNTH_THREADS)

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
# For the table of cells by unit, the logic is optimised as one but its cells
# are grouped into the modules that they come from.
if {[info exists ::env(SYNTH_GROUP_BY_MODULE)] && $::env(SYNTH_GROUP_BY_MODULE)} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$parameters {*}[split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"]
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# registers stay as written, so that signoff's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Enables of eight bits or more become clock gates. Their test enable is joined
# to scan_en when the layout swaps in the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# the constraints take their port budgets from signoff's SDC procedures
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_estimate -path_count 4 > $out/synth.estimate.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
write_netlist $out/synth.v
write_hints $out/hints
