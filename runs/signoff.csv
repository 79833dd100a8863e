name,figure,value
tdi,bench_release_cycles_per_cell,8.061
tdi,bench_release_latency_cycles,9
tdi,bench_write_cycles_per_cell,8.165
tdi,cell_area_um2,521555
tdi,core_area_um2,5.71823e+06
tdi,die_area_um2,5.82114e+06
tdi,excepted_endpoints,0
tdi,exceptions,2
tdi,hold_slack_ns,0.099137
tdi,period_ns,12.5
tdi,power_mw,80.3977
tdi,setup_slack_ns,0.21056
tdi,synth_cells,48052
tdi,timed_endpoints,31132
tdi,wire_length_um,3.13387e+06
