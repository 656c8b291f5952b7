name,figure,value
dfe_partition,bench_cycles,22273
dfe_partition,bench_max_latency_cycles,38
dfe_partition,bench_mpairs_per_s,67.43
dfe_partition,cell_area_um2,581947
dfe_partition,core_area_um2,1.5896e+06
dfe_partition,die_area_um2,1.60895e+06
dfe_partition,excepted_endpoints,0
dfe_partition,exceptions,2
dfe_partition,hold_slack_ns,0.1081
dfe_partition,period_ns,8.474
dfe_partition,power_mw,10.1884
dfe_partition,setup_slack_ns,0.805369
dfe_partition,synth_cells,32313
dfe_partition,timed_endpoints,18586
dfe_partition,wire_length_um,1.65982e+06
dfe_partition_eco,bench_cycles,22273
dfe_partition_eco,bench_max_latency_cycles,38
dfe_partition_eco,bench_mpairs_per_s,67.43
dfe_partition_eco,cell_area_um2,656504
dfe_partition_eco,core_area_um2,1.5896e+06
dfe_partition_eco,die_area_um2,1.60895e+06
dfe_partition_eco,excepted_endpoints,0
dfe_partition_eco,exceptions,2
dfe_partition_eco,hold_slack_ns,0.02915
dfe_partition_eco,period_ns,8.474
dfe_partition_eco,power_mw,11.1164
dfe_partition_eco,setup_slack_ns,0.148759
dfe_partition_eco,synth_cells,39294
dfe_partition_eco,timed_endpoints,18586
dfe_partition_eco,wire_length_um,1.85441e+06
dfe_partition_m8,bench_cycles,19975
dfe_partition_m8,bench_max_latency_cycles,38
dfe_partition_m8,bench_mpairs_per_s,94.41
dfe_partition_m8,cell_area_um2,655376
dfe_partition_m8,core_area_um2,1.73098e+06
dfe_partition_m8,die_area_um2,1.75119e+06
dfe_partition_m8,excepted_endpoints,0
dfe_partition_m8,exceptions,2
dfe_partition_m8,hold_slack_ns,0.042633
dfe_partition_m8,period_ns,8.474
dfe_partition_m8,power_mw,11.4237
dfe_partition_m8,setup_slack_ns,0.639109
dfe_partition_m8,synth_cells,37059
dfe_partition_m8,timed_endpoints,19074
dfe_partition_m8,wire_length_um,1.68964e+06
dfe_partition_m8_metal,bench_cycles,19975
dfe_partition_m8_metal,bench_max_latency_cycles,38
dfe_partition_m8_metal,bench_mpairs_per_s,94.41
dfe_partition_m8_metal,cell_area_um2,655376
dfe_partition_m8_metal,core_area_um2,1.73098e+06
dfe_partition_m8_metal,die_area_um2,1.75119e+06
dfe_partition_m8_metal,excepted_endpoints,0
dfe_partition_m8_metal,exceptions,2
dfe_partition_m8_metal,hold_slack_ns,0.042714
dfe_partition_m8_metal,period_ns,8.474
dfe_partition_m8_metal,power_mw,11.4258
dfe_partition_m8_metal,setup_slack_ns,0.637964
dfe_partition_m8_metal,synth_cells,36928
dfe_partition_m8_metal,timed_endpoints,19074
dfe_partition_m8_metal,wire_length_um,1.69217e+06
dfe_top,bench_cycles,22270
dfe_top,bench_max_latency_cycles,38
dfe_top,bench_mpairs_per_s,67.42
dfe_top,cell_area_um2,624887
dfe_top,core_area_um2,9.20494e+06
dfe_top,die_area_um2,9.24828e+06
dfe_top,excepted_endpoints,590
dfe_top,exceptions,30
dfe_top,hold_slack_ns,0.04875
dfe_top,max_delays_ns,48.474
dfe_top,period_ns,8.474
dfe_top,power_mw,51.6953
dfe_top,setup_slack_ns,1.25364
dfe_top,synth_cells,20196
dfe_top,timed_endpoints,29265
dfe_top,wire_length_um,2.14768e+06
dfe_top_eco,bench_cycles,22270
dfe_top_eco,bench_max_latency_cycles,38
dfe_top_eco,bench_mpairs_per_s,67.42
dfe_top_eco,cell_area_um2,685299
dfe_top_eco,core_area_um2,9.20494e+06
dfe_top_eco,die_area_um2,9.24828e+06
dfe_top_eco,excepted_endpoints,590
dfe_top_eco,exceptions,30
dfe_top_eco,hold_slack_ns,0.121601
dfe_top_eco,max_delays_ns,48.474
dfe_top_eco,period_ns,8.474
dfe_top_eco,power_mw,55.8871
dfe_top_eco,setup_slack_ns,0.787093
dfe_top_eco,synth_cells,22724
dfe_top_eco,timed_endpoints,29265
dfe_top_eco,wire_length_um,2.21692e+06
dfe_top_m8,bench_cycles,19972
dfe_top_m8,bench_max_latency_cycles,38
dfe_top_m8,bench_mpairs_per_s,94.4
dfe_top_m8,cell_area_um2,689516
dfe_top_m8,core_area_um2,9.85405e+06
dfe_top_m8,die_area_um2,9.89866e+06
dfe_top_m8,excepted_endpoints,590
dfe_top_m8,exceptions,30
dfe_top_m8,hold_slack_ns,0.05962
dfe_top_m8,max_delays_ns,48.474
dfe_top_m8,period_ns,8.474
dfe_top_m8,power_mw,58.7956
dfe_top_m8,setup_slack_ns,1.18429
dfe_top_m8,synth_cells,24198
dfe_top_m8,timed_endpoints,30065
dfe_top_m8,wire_length_um,2.32708e+06
dfe_top_m8_metal,bench_cycles,19972
dfe_top_m8_metal,bench_max_latency_cycles,38
dfe_top_m8_metal,bench_mpairs_per_s,94.4
dfe_top_m8_metal,cell_area_um2,689516
dfe_top_m8_metal,core_area_um2,9.85405e+06
dfe_top_m8_metal,die_area_um2,9.89866e+06
dfe_top_m8_metal,excepted_endpoints,590
dfe_top_m8_metal,exceptions,30
dfe_top_m8_metal,hold_slack_ns,0.05962
dfe_top_m8_metal,max_delays_ns,48.474
dfe_top_m8_metal,period_ns,8.474
dfe_top_m8_metal,power_mw,58.8042
dfe_top_m8_metal,setup_slack_ns,1.18624
dfe_top_m8_metal,synth_cells,24198
dfe_top_m8_metal,timed_endpoints,30065
dfe_top_m8_metal,wire_length_um,2.32708e+06
dfe_top_m8_metal_b,bench_cycles,19975
dfe_top_m8_metal_b,bench_max_latency_cycles,38
dfe_top_m8_metal_b,bench_mpairs_per_s,94.41
dfe_top_m8_metal_b,cell_area_um2,674911
dfe_top_m8_metal_b,core_area_um2,9.85405e+06
dfe_top_m8_metal_b,die_area_um2,9.89866e+06
dfe_top_m8_metal_b,excepted_endpoints,590
dfe_top_m8_metal_b,exceptions,30
dfe_top_m8_metal_b,hold_slack_ns,0.050671
dfe_top_m8_metal_b,max_delays_ns,48.474
dfe_top_m8_metal_b,period_ns,8.474
dfe_top_m8_metal_b,power_mw,58.9299
dfe_top_m8_metal_b,setup_slack_ns,0.657109
dfe_top_m8_metal_b,synth_cells,23738
dfe_top_m8_metal_b,timed_endpoints,29511
dfe_top_m8_metal_b,wire_length_um,2.26525e+06
