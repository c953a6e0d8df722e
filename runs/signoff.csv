name,figure,value
crossbeam_stab,bench_correction_latency_cycles,55744
crossbeam_stab,bench_warp_pixels_per_kcycle,951
crossbeam_stab,cell_area_um2,1.69947e+06
crossbeam_stab,core_area_um2,6.9149e+06
crossbeam_stab,die_area_um2,7.03382e+06
crossbeam_stab,excepted_endpoints,22116
crossbeam_stab,exceptions,10
crossbeam_stab,hold_slack_ns,0.030918
crossbeam_stab,max_delays_ns,8.51
crossbeam_stab,period_ns,8.51
crossbeam_stab,power_mw,69.6311
crossbeam_stab,setup_slack_ns,0.067376
crossbeam_stab,synth_cells,165311
crossbeam_stab,timed_endpoints,85189
crossbeam_stab,wire_length_um,6.46455e+06
crossbeam_stab_splice,bench_correction_latency_cycles,55744
crossbeam_stab_splice,bench_warp_pixels_per_kcycle,951
crossbeam_stab_splice,cell_area_um2,1.70169e+06
crossbeam_stab_splice,cells_added_or_moved,240
crossbeam_stab_splice,core_area_um2,6.9149e+06
crossbeam_stab_splice,die_area_um2,7.03382e+06
crossbeam_stab_splice,excepted_endpoints,22136
crossbeam_stab_splice,exceptions,10
crossbeam_stab_splice,hold_slack_ns,0.030911
crossbeam_stab_splice,max_delays_ns,8.51
crossbeam_stab_splice,period_ns,8.51
crossbeam_stab_splice,power_mw,69.6728
crossbeam_stab_splice,setup_slack_ns,0.064596
crossbeam_stab_splice,synth_cells,166022
crossbeam_stab_splice,timed_endpoints,85228
crossbeam_stab_splice,wire_length_um,6.49687e+06
