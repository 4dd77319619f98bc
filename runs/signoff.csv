name,figure,value
tcspc_backend,bench_events_per_cycle,4
tcspc_backend,bench_workload_end_ns,417875
tcspc_backend,bench_workload_start_ns,207475
tcspc_backend,cell_area_um2,539845
tcspc_backend,core_area_um2,7.09781e+06
tcspc_backend,die_area_um2,7.21327e+06
tcspc_backend,excepted_endpoints,5550
tcspc_backend,exceptions,21
tcspc_backend,hold_slack_ns,0.097795
tcspc_backend,max_delays_ns,12.5
tcspc_backend,multicycles,3
tcspc_backend,period_ns,12.5
tcspc_backend,power_mw,141.786
tcspc_backend,setup_slack_ns,1.52998
tcspc_backend,synth_cells,47496
tcspc_backend,timed_endpoints,46694
tcspc_backend,wire_length_um,2.88836e+06
