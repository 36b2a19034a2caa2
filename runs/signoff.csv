name,figure,value
tdi,bench_idle_end_ns,156574
tdi,bench_idle_start_ns,5461.8
tdi,bench_load_end_ns,519490
tdi,bench_load_start_ns,10047.8
tdi,bench_stack_cycles,16926
tdi,cell_area_um2,846098
tdi,core_area_um2,2.56311e+06
tdi,die_area_um2,2.69084e+06
tdi,excepted_endpoints,5725
tdi,exceptions,15
tdi,hold_slack_ns,0.015854
tdi,max_delays_ns,27.518
tdi,period_ns,7.518
tdi,power_mw,71.0133
tdi,setup_slack_ns,0.093253
tdi,synth_cells,38994
tdi,timed_endpoints,34226
tdi,wire_length_um,2.84156e+06
