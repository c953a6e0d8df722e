name,figure,value
crossbeam_stab,bench_correction_latency_cycles,51592
crossbeam_stab,bench_warp_pixels_per_kcycle,951
crossbeam_stab,cell_area_um2,1.60101e+06
crossbeam_stab,core_area_um2,6.9149e+06
crossbeam_stab,die_area_um2,7.03382e+06
crossbeam_stab,excepted_endpoints,19620
crossbeam_stab,exceptions,10
crossbeam_stab,hold_slack_ns,-0.021137
crossbeam_stab,max_delays_ns,8.51
crossbeam_stab,period_ns,8.51
crossbeam_stab,power_mw,68.3563
crossbeam_stab,setup_slack_ns,0.059917
crossbeam_stab,synth_cells,153305
crossbeam_stab,timed_endpoints,79517
crossbeam_stab,wire_length_um,6.17247e+06
