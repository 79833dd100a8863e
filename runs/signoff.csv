name,figure,value
tdi,bench_release_cycles_per_cell,8.049
tdi,bench_release_latency_cycles,9
tdi,bench_write_cycles_per_cell,8.189
tdi,cell_area_um2,514801
tdi,core_area_um2,5.71823e+06
tdi,die_area_um2,5.82114e+06
tdi,excepted_endpoints,0
tdi,exceptions,2
tdi,hold_slack_ns,0.108211
tdi,period_ns,12.5
tdi,power_mw,79.8378
tdi,setup_slack_ns,0.111917
tdi,synth_cells,48226
tdi,timed_endpoints,30910
tdi,wire_length_um,3.11612e+06
