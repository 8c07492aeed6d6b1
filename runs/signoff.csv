name,figure,value
mti,bench_cells_per_cycle,1
mti,bench_latency_cycles,80
mti,cell_area_um2,766237
mti,core_area_um2,3.53675e+06
mti,die_area_um2,3.62046e+06
mti,excepted_endpoints,10144
mti,exceptions,24
mti,hold_slack_ns,0.052169
mti,max_delays_ns,10
mti,period_ns,10
mti,power_mw,63.6894
mti,setup_slack_ns,0.62092
mti,synth_cells,43674
mti,timed_endpoints,30190
mti,wire_length_um,2.09219e+06
