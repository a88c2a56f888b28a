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
# has none), and the synchronizers' flops to DFFASRHQN. Scan cells, clock gates
# and latches come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $top {*}[split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"]
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# registers stay as written, so that signoff's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# the constraints take their port budgets from signoff's SDC procedures
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_estimate -path_count 4 > $out/synth.estimate.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
write_netlist $out/synth.v
