name,figure,value
lce,bench_cycles,18006
lce,bench_latents_per_kcycle,1809
lce,bench_steady_end_ns,16659
lce,bench_steady_start_ns,11567
lce,cell_area_um2,13779.4
lce,core_area_um2,37362.1
lce,die_area_um2,39237.7
lce,excepted_endpoints,148
lce,exceptions,8
lce,hold_slack_ns,8.6e-05
lce,max_delays_ns,1
lce,multicycles,3
lce,period_ns,1
lce,power_mw,77.9106
lce,setup_slack_ns,0.00219
lce,synth_cells,85639
lce,timed_endpoints,54260
lce,wire_length_um,591585
