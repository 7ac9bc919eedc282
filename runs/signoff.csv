name,figure,value
cse,bench_downsweep_cycles,4
cse,bench_scan_cycles,16
cse,bench_sustained_cycles,32
cse,cell_area_um2,16058.9
cse,core_area_um2,78833.7
cse,die_area_um2,81299.2
cse,excepted_endpoints,8
cse,exceptions,6
cse,hold_slack_ns,0.005967
cse,max_delays_ns,2.94
cse,period_ns,0.98
cse,power_mw,134.766
cse,setup_slack_ns,0.032531
cse,synth_cells,82040
cse,timed_endpoints,113478
cse,wire_length_um,1.38958e+06
cse_eco,bench_downsweep_cycles,4
cse_eco,bench_scan_cycles,16
cse_eco,bench_sustained_cycles,32
cse_eco,cell_area_um2,16058.9
cse_eco,core_area_um2,78833.7
cse_eco,die_area_um2,81299.2
cse_eco,excepted_endpoints,8
cse_eco,exceptions,6
cse_eco,hold_slack_ns,0.005971
cse_eco,max_delays_ns,3.8
cse_eco,period_ns,0.94
cse_eco,power_mw,139.014
cse_eco,setup_slack_ns,0.012825
cse_eco,synth_cells,82040
cse_eco,timed_endpoints,113478
cse_eco,wire_length_um,1.38966e+06
