name,figure,value
mti,bench_cells_per_cycle,1
mti,bench_latency_cycles,80
mti,cell_area_um2,773219
mti,core_area_um2,3.53675e+06
mti,die_area_um2,3.62046e+06
mti,excepted_endpoints,10056
mti,exceptions,24
mti,hold_slack_ns,0.041042
mti,max_delays_ns,10
mti,period_ns,10
mti,power_mw,66.6366
mti,setup_slack_ns,1.60992
mti,synth_cells,45753
mti,timed_endpoints,29576
mti,wire_length_um,2.07063e+06
mti_eco,bench_cells_per_cycle,1
mti_eco,bench_latency_cycles,80
mti_eco,cell_area_um2,773785
mti_eco,core_area_um2,3.53675e+06
mti_eco,die_area_um2,3.62046e+06
mti_eco,excepted_endpoints,10056
mti_eco,exceptions,24
mti_eco,hold_slack_ns,0.041042
mti_eco,max_delays_ns,10
mti_eco,period_ns,10
mti_eco,power_mw,66.6378
mti_eco,setup_slack_ns,1.60992
mti_eco,synth_cells,45694
mti_eco,timed_endpoints,29576
mti_eco,wire_length_um,2.07331e+06
