name,figure,value
kf_tile,bench_seeds_per_crossing,1
kf_tile,bench_tile_latency_cycles,59
kf_tile,cell_area_um2,5561.79
kf_tile,core_area_um2,9704.45
kf_tile,die_area_um2,10161.7
kf_tile,excepted_endpoints,0
kf_tile,exceptions,1
kf_tile,height_over_width,2
kf_tile,hold_slack_ns,0.0129
kf_tile,period_ns,0.998
kf_tile,power_mw,13.5343
kf_tile,setup_slack_ns,0.012244
kf_tile,synth_cells,30773
kf_tile,timed_endpoints,34395
kf_tile,wire_length_um,222373
kf_top,bench_latency_cycles,93
kf_top,bench_latency_spread_cycles,0
kf_top,bench_seeds_per_crossing,8
kf_top,cell_area_um2,4996.23
kf_top,core_area_um2,159246
kf_top,die_area_um2,163259
kf_top,excepted_endpoints,883
kf_top,exceptions,9
kf_top,hold_slack_ns,0.013444
kf_top,max_delays_ns,15.998
kf_top,period_ns,0.998
kf_top,power_mw,159.651
kf_top,setup_slack_ns,0.10455
kf_top,synth_cells,21143
kf_top,timed_endpoints,46359
kf_top,width_over_height,3
kf_top,wire_length_um,435801
kf_top-eco2,bench_latency_cycles,93
kf_top-eco2,bench_latency_spread_cycles,0
kf_top-eco2,bench_seeds_per_crossing,8
kf_top-eco2,cell_area_um2,4996.23
kf_top-eco2,core_area_um2,159246
kf_top-eco2,die_area_um2,163259
kf_top-eco2,excepted_endpoints,883
kf_top-eco2,exceptions,9
kf_top-eco2,hold_slack_ns,0.013444
kf_top-eco2,max_delays_ns,15.998
kf_top-eco2,period_ns,0.998
kf_top-eco2,power_mw,159.664
kf_top-eco2,setup_slack_ns,0.071048
kf_top-eco2,synth_cells,21084
kf_top-eco2,timed_endpoints,46361
kf_top-eco2,width_over_height,3
kf_top-eco2,wire_length_um,438185
