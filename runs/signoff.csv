name,figure,value
dfe_partition,bench_cycles,22273
dfe_partition,bench_max_latency_cycles,38
dfe_partition,bench_mpairs_per_s,67.43
dfe_partition,cell_area_um2,582139
dfe_partition,core_area_um2,1.5896e+06
dfe_partition,die_area_um2,1.60895e+06
dfe_partition,excepted_endpoints,0
dfe_partition,exceptions,2
dfe_partition,hold_slack_ns,0.096701
dfe_partition,period_ns,8.474
dfe_partition,power_mw,10.1848
dfe_partition,setup_slack_ns,0.805421
dfe_partition,synth_cells,32134
dfe_partition,timed_endpoints,18586
dfe_partition,wire_length_um,1.71525e+06
