name,figure,value
l2_slice,bench_hit_beats_per_kcycle,1000
l2_slice,bench_hit_latency_cycles,7
l2_slice,bench_march_range_cycles,671
l2_slice,bench_posted_writes_per_kcycle,1000
l2_slice,bench_prodtest_end_ns,31769
l2_slice,bench_prodtest_start_ns,29299
l2_slice,cell_area_um2,7261.26
l2_slice,core_area_um2,37132.5
l2_slice,die_area_um2,37337
l2_slice,excepted_endpoints,0
l2_slice,exceptions,4
l2_slice,hold_slack_ns,0.01215
l2_slice,period_ns,0.938
l2_slice,power_mw,81.4358
l2_slice,setup_slack_ns,0.022245
l2_slice,synth_cells,37600
l2_slice,timed_endpoints,36373
l2_slice,wire_length_um,787885
l2_top,bench_half_writes_per_kcycle,1000
l2_top,bench_hit_beats_per_kcycle,1000
l2_top,bench_march_range_cycles,901
l2_top,bench_posted_writes_per_kcycle,1000
l2_top,bench_test_beats_per_kcycle,1000
l2_top,bench_virus_end_ns,2668
l2_top,bench_virus_start_ns,160
l2_top,cell_area_um2,12443
l2_top,core_area_um2,462793
l2_top,die_area_um2,464603
l2_top,excepted_endpoints,740
l2_top,exceptions,16
l2_top,hold_slack_ns,0.000709
l2_top,max_delays_ns,3.438
l2_top,period_ns,0.938
l2_top,power_mw,669.431
l2_top,setup_slack_ns,0.018372
l2_top,synth_cells,41300
l2_top,timed_endpoints,70812
l2_top,wire_length_um,2.40277e+06
