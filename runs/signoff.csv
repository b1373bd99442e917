name,figure,value
lce,bench_cycles,18029
lce,bench_latents_per_kcycle,1803
lce,bench_steady_end_ns,16679
lce,bench_steady_start_ns,11568
lce,cell_area_um2,12546.8
lce,core_area_um2,37278.7
lce,die_area_um2,39237.7
lce,excepted_endpoints,148
lce,exceptions,8
lce,hold_slack_ns,8.2e-05
lce,max_delays_ns,1
lce,multicycles,3
lce,period_ns,1
lce,power_mw,78.4813
lce,setup_slack_ns,0.098215
lce,synth_cells,84973
lce,timed_endpoints,55376
lce,wire_length_um,475793
lce-1g1,bench_cycles,18029
lce-1g1,bench_latents_per_kcycle,1803
lce-1g1,bench_steady_end_ns,16679
lce-1g1,bench_steady_start_ns,11568
lce-1g1,cell_area_um2,12546.8
lce-1g1,core_area_um2,37278.7
lce-1g1,die_area_um2,39237.7
lce-1g1,excepted_endpoints,148
lce-1g1,exceptions,8
lce-1g1,hold_slack_ns,8.2e-05
lce-1g1,max_delays_ns,0.909
lce-1g1,multicycles,3
lce-1g1,period_ns,0.909
lce-1g1,power_mw,82.6464
lce-1g1,setup_slack_ns,0.007215
lce-1g1,synth_cells,84973
lce-1g1,timed_endpoints,55376
lce-1g1,wire_length_um,475793
