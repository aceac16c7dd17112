name,figure,value
rlb,bench_drain_cycles_x100,100
rlb,bench_lookup_cycles_x100,200
rlb,bench_lookup_latency_max,7
rlb,bench_store_cycles_x100,200
rlb,cell_area_um2,886764
rlb,core_area_um2,5.36857e+06
rlb,die_area_um2,5.44783e+06
rlb,excepted_endpoints,1868
rlb,exceptions,13
rlb,hold_slack_ns,0.048339
rlb,max_delays_ns,8.333
rlb,period_ns,8.333
rlb,power_mw,90.4014
rlb,setup_slack_ns,0.685021
rlb,synth_cells,31566
rlb,timed_endpoints,56446
rlb,wire_length_um,5.06522e+06
