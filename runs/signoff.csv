name,figure,value
lce,bench_cycles,18006
lce,bench_latents_per_kcycle,1809
lce,bench_steady_end_ns,16659
lce,bench_steady_start_ns,11567
lce,cell_area_um2,12556.5
lce,core_area_um2,37278.7
lce,die_area_um2,39237.7
lce,excepted_endpoints,148
lce,exceptions,8
lce,hold_slack_ns,0.001921
lce,max_delays_ns,1
lce,multicycles,3
lce,period_ns,1
lce,power_mw,77.3535
lce,setup_slack_ns,0.009553
lce,synth_cells,84434
lce,timed_endpoints,54376
lce,wire_length_um,496194
