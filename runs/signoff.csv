name,figure,value
mti,bench_cells_per_cycle,1
mti,bench_latency_cycles,80
mti,cell_area_um2,765931
mti,core_area_um2,3.53675e+06
mti,die_area_um2,3.62046e+06
mti,excepted_endpoints,10106
mti,exceptions,24
mti,hold_slack_ns,0.044534
mti,max_delays_ns,10
mti,period_ns,10
mti,power_mw,63.6392
mti,setup_slack_ns,0.519396
mti,synth_cells,43691
mti,timed_endpoints,30072
mti,wire_length_um,2.08609e+06
