change,level,commit,status,before_run,after_run,vdd_drop_before_pct,vdd_drop_after_pct,vss_drop_before_pct,vss_drop_after_pct,timing_source,setup_func_ss_before_ps,setup_func_ss_after_ps,setup_func_ff_before_ps,setup_func_ff_after_ps,setup_shift_ss_before_ps,setup_shift_ss_after_ps,setup_shift_ff_before_ps,setup_shift_ff_after_ps,hold_func_ss_before_ps,hold_func_ss_after_ps,hold_func_ff_before_ps,hold_func_ff_after_ps,hold_shift_ss_before_ps,hold_shift_ss_after_ps,hold_shift_ff_before_ps,hold_shift_ff_after_ps,read_path_setup_before_ps,read_path_setup_after_ps,note
top M8 and M9 straps from 1.6 um every 50 um to 2.0 um every 25 um,l2_top,01ec0b3,done,"top first whole run, --only power,ir with the slice power (runs/signoff_first.rst); flat timing of the first runs (runs/flat_timing_first.rst)",top second whole run and flat timing of the second runs (runs/signoff_second.rst),2.212,1.093,not recorded,1.120,flat timing of both levels,-339.8,13.1,161.1,220.1,141.1,55.3,553.0,509.0,20.5,18.8,-18.0,1.3,-15.8,18.8,-18.0,1.3,not applicable,not applicable,"one rebuild with the slice M7 strap change, the slice views with wires, repair in both modes and decap fill, so neither drop nor timing belongs to one change alone; worst drop before at u_slice6 (top cells 1.512%), after at u_slice7 (VDD) and u_slice5 (VSS); the top's own sign-off after: setup +8.6 ps (func SS), hold +7.3 ps (FF); before: removal in shift mode -85.4 ps (SS) and -54.7 ps (FF), setup not recorded"
slice M7 straps at the top from 10.8 um to 5.4 um,l2_top,01ec0b3,done,"top first whole run, --only power,ir with the slice power (runs/signoff_first.rst); flat timing of the first runs (runs/flat_timing_first.rst)",top second whole run and flat timing of the second runs (runs/signoff_second.rst),2.212,1.093,not recorded,1.120,flat timing of both levels,-339.8,13.1,161.1,220.1,141.1,55.3,553.0,509.0,20.5,18.8,-18.0,1.3,-15.8,18.8,-18.0,1.3,not applicable,not applicable,"same rebuild and runs as the M8 and M9 change, figures of both changes together"
slice channel M5 straps from 5.4 um to 2.7 um,l2_slice,3398841,done,"the slice rebuilt with 5.4 um channel straps: commit ef0a37a with only channel_strap_pitch changed, make THREADS=4 build/l2_slice/final.gds build/l2_slice/eco.odb slice-views, then signoff run signoff/l2_slice.toml --only timing,ir -j 4 in an output folder of its own, and make read-path on that run's netlist and parasitics (runs/ir_power_virus.rst)","slice whole run of the fourth build on commit d4933f2 (runs/signoff_fourth.rst), and make read-path on that run's netlist and parasitics (runs/ir_power_virus.rst)",0.517,0.465,0.486,0.480,"slice sign-off, worst path",20.29,7.74,158.11,162.33,4410.49,4397.94,4548.31,4552.53,29.28,31.07,12.01,11.97,29.28,31.07,12.01,11.97,120.7,133.7,"Both layouts have the same inputs but the pitch, and the same synthesized netlist and floorplan. From the grid on, the placement, clock tree and routes differ throughout (52,286 against 52,010 cells, 781,196 against 795,288 um of wire), so the timing change belongs to the router more than to the straps. Setup is the worst of register and output paths as sign-off gives it (func FF before: 158.11 ps into scan_out[9], 173.43 ps into a register). Read path at func SS in its columns (u_data_b0_h0 rd_out[121] into beat0_syndrome[10] before, u_data_b0_h1 rd_out[32] into beat0_syndrome[0] after), and at func FF +359.5 ps before and +366.9 ps after. Drop before at the port buffers output10092 (68.202, 392.85) on VDD and output10085 (67.554, 392.58) on VSS in the top core row, after at u_state.u_macro. The state macro's node is 3.25 mV (VDD) in both, and the worst VDD node beside the data banks fell from 2.86 to 1.26 mV. The figures that the row held before came from the second build, on an older RTL (runs/signoff_second.rst): drop 1.133% (VDD) and 0.715% (VSS) before at clkbuf_leaf_200_clk (55.188, 330.21), 0.465% and 0.480% after at u_state.u_macro, setup +27.07 ps before and +23.79 ps after (func SS), hold +11.57 ps before at FF (mode not recorded) and +11.97 ps after at func FF, and from the router after the change setup +20.3 ps and hold +12.1 ps (commit 3398841)."
clock buffers kept 6.48 um from every macro while the slice tree is built,l2_slice,282ef5c,done,slice whole run with the denser channel straps (runs/signoff_second.rst; runs/signoff.csv at 7c46569),"slice whole runs of the third build on commits 494a4dd and 301eaf5 (runs/signoff_third.rst; runs/signoff.csv at aeb9148; per-rail drop and the other modes and corners from the sign-off report of the 301eaf5 run, runs/ir_power_virus.rst)",0.465,0.465,0.480,0.480,"slice sign-off, worst path",23.79,7.74,not recorded,162.3,not recorded,4397.9,not recorded,4552.5,not recorded,31.1,11.97,11.97,not recorded,31.1,not recorded,11.97,not applicable,not applicable,"the third build also changed the RTL, the SRAM clock branch and the ECO stage, so the sign-off timing change is not the keep-outs'; on one placement through global route: clock cells in the macro-edge strips 91 to 1, setup +2.4 to +19.6 ps, hold +10.2 to +10.3 ps (runs/clock_trees.rst); the worst drop stays at u_state.u_macro"
top clock gates evened out against the tree's mean,l2_top,6f90ef7,done,"top whole run of the third build on commit aeb9148 (runs/signoff_third.rst); drop from make ir-by-instance of that run, setup and hold from --only slack,electrical on the same layout",top whole run on commit 1675f2f (runs/ir_power_virus.rst),1.09,1.164,1.12,1.140,"top sign-off, worst path",0.3,18.1,not recorded,249.8,not recorded,87.9,not recorded,522.9,not recorded,23.0,9.9,8.6,not recorded,23.0,not recorded,8.6,not applicable,not applicable,"the third build's top reports were lost with the build folder, so its drop stands at the two decimals of its record and the other modes and corners of its timing were not recorded; the run after also counts each slice as 81.5 mW (was 80.1) and carries the top's ECO with a 25 ps port margin (commit 1675f2f), so neither drop nor timing belongs to the clock gates alone; worst drop after on VDD at rebuffer95778 (520.0, 474.9) beside clkbuf_6_5_0_clk and clkbuf_3_3_0_clk at the north end of the channel between u_slice4 and u_slice5 (top cells 0.90% before), on VSS at u_slice5; setup after at cl_req_wdata[72], hold after at the scan input of u_mem_spine.g_pair[0].wb_beat_q[69]"
