name,figure,value
dsc_chip,bench_group_interval_cycles,2
dsc_chip,bench_workload_end_ns,323680
dsc_chip,bench_workload_start_ns,13377.4
dsc_chip,cell_area_um2,2.00551e+06
dsc_chip,core_area_um2,5.35441e+06
dsc_chip,die_area_um2,9.09022e+06
dsc_chip,excepted_endpoints,11603
dsc_chip,exceptions,22
dsc_chip,hold_slack_ns,0.027389
dsc_chip,max_delays_ns,81.77
dsc_chip,period_ns,9.434
dsc_chip,power_mw,189.649
dsc_chip,setup_slack_ns,0.008766
dsc_chip,synth_cells,123873
dsc_chip,timed_endpoints,56917
dsc_chip,wire_length_um,8.25079e+06
