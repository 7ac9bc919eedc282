name,figure,value
cse,bench_downsweep_cycles,4
cse,bench_scan_cycles,16
cse,bench_sustained_cycles,32
cse,cell_area_um2,16062.3
cse,core_area_um2,78833.7
cse,die_area_um2,81299.2
cse,excepted_endpoints,8
cse,exceptions,7
cse,hold_slack_ns,0.004924
cse,max_delays_ns,2.94
cse,period_ns,0.98
cse,power_mw,134.426
cse,setup_slack_ns,0.033363
cse,synth_cells,82429
cse,timed_endpoints,91862
cse,wire_length_um,1.35689e+06
cse_eco,bench_downsweep_cycles,4
cse_eco,bench_scan_cycles,16
cse_eco,bench_sustained_cycles,32
cse_eco,cell_area_um2,16579.3
cse_eco,core_area_um2,78833.7
cse_eco,die_area_um2,81299.2
cse_eco,excepted_endpoints,8
cse_eco,exceptions,7
cse_eco,hold_slack_ns,0.008623
cse_eco,max_delays_ns,3.8
cse_eco,period_ns,0.94
cse_eco,power_mw,140.566
cse_eco,setup_slack_ns,0.010673
cse_eco,synth_cells,82429
cse_eco,timed_endpoints,91862
cse_eco,wire_length_um,1.50954e+06
