name,figure,value
lce,bench_cycles,18029
lce,bench_latents_per_kcycle,1803
lce,bench_steady_end_ns,16679
lce,bench_steady_start_ns,11568
lce,cell_area_um2,12574.5
lce,core_area_um2,37278.7
lce,die_area_um2,39237.7
lce,excepted_endpoints,148
lce,exceptions,8
lce,hold_slack_ns,0.000901
lce,max_delays_ns,1
lce,multicycles,3
lce,period_ns,1
lce,power_mw,78.6401
lce,setup_slack_ns,0.091175
lce,synth_cells,84830
lce,timed_endpoints,55404
lce,wire_length_um,479006
lce-1g1,bench_cycles,18029
lce-1g1,bench_latents_per_kcycle,1803
lce-1g1,bench_steady_end_ns,16679
lce-1g1,bench_steady_start_ns,11568
lce-1g1,cell_area_um2,12574.5
lce-1g1,core_area_um2,37278.7
lce-1g1,die_area_um2,39237.7
lce-1g1,excepted_endpoints,148
lce-1g1,exceptions,8
lce-1g1,hold_slack_ns,0.000901
lce-1g1,max_delays_ns,0.909
lce-1g1,multicycles,3
lce-1g1,period_ns,0.909
lce-1g1,power_mw,82.8205
lce-1g1,setup_slack_ns,0.000175
lce-1g1,synth_cells,84830
lce-1g1,timed_endpoints,55404
lce-1g1,wire_length_um,479006
