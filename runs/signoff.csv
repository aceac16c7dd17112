name,figure,value
rlb,bench_drain_cycles_x100,100
rlb,bench_lookup_cycles_x100,200
rlb,bench_lookup_latency_max,7
rlb,bench_store_cycles_x100,200
rlb,cell_area_um2,894129
rlb,core_area_um2,5.36857e+06
rlb,die_area_um2,5.44783e+06
rlb,excepted_endpoints,1878
rlb,exceptions,13
rlb,hold_slack_ns,0.076442
rlb,max_delays_ns,8.333
rlb,period_ns,8.333
rlb,power_mw,79.3584
rlb,setup_slack_ns,0.530513
rlb,synth_cells,31871
rlb,timed_endpoints,56679
rlb,wire_length_um,5.25295e+06
