name,figure,value
rlb,bench_drain_cycles_x100,100
rlb,bench_lookup_cycles_x100,200
rlb,bench_lookup_latency_max,7
rlb,bench_store_cycles_x100,200
rlb,cell_area_um2,861307
rlb,core_area_um2,5.12096e+06
rlb,die_area_um2,5.2e+06
rlb,excepted_endpoints,1870
rlb,exceptions,13
rlb,hold_slack_ns,0.073207
rlb,max_delays_ns,8.333
rlb,period_ns,8.333
rlb,power_mw,79.915
rlb,setup_slack_ns,0.090602
rlb,synth_cells,31165
rlb,timed_endpoints,56461
rlb,wire_length_um,5.07848e+06
