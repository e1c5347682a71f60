name,figure,value
motion_search,bench_band_start_cycles,805
motion_search,bench_columns,32
motion_search,bench_idle_end_ns,316009
motion_search,bench_idle_start_ns,294589
motion_search,bench_load_end_ns,293158
motion_search,bench_load_start_ns,42576
motion_search,bench_mb_cycles,4387
motion_search,bench_sustained_mb_cycles_w1,4949
motion_search,bench_sustained_mb_cycles_w2,4542
motion_search,bench_sustained_start_ns,357863
motion_search,bench_zero_bias_mbs,0
motion_search,cell_area_um2,371542
motion_search,core_area_um2,7.00207e+06
motion_search,die_area_um2,7.12226e+06
motion_search,excepted_endpoints,200
motion_search,exceptions,16
motion_search,hold_slack_ns,0.031095
motion_search,max_delays_ns,39.28
motion_search,mb_cycles_at_32_columns,4387
motion_search,period_ns,7.14
motion_search,power_mw,113.92
motion_search,setup_slack_ns,0
motion_search,synth_cells,7939
motion_search,timed_endpoints,28368
motion_search,wire_length_um,3.4021e+06
motion_search_eco,bench_band_start_cycles,900
motion_search_eco,bench_columns,16
motion_search_eco,bench_idle_end_ns,550822
motion_search_eco,bench_idle_start_ns,529402
motion_search_eco,bench_load_end_ns,527971
motion_search_eco,bench_load_start_ns,42576
motion_search_eco,bench_mb_cycles,8498
motion_search_eco,bench_zero_bias_mbs,0
motion_search_eco,cell_area_um2,365404
motion_search_eco,core_area_um2,5.97887e+06
motion_search_eco,die_area_um2,6.08997e+06
motion_search_eco,excepted_endpoints,200
motion_search_eco,exceptions,17
motion_search_eco,hold_slack_ns,0.074852
motion_search_eco,max_delays_ns,39.28
motion_search_eco,mb_cycles_at_32_columns,4249
motion_search_eco,period_ns,7.14
motion_search_eco,power_mw,92.4443
motion_search_eco,setup_slack_ns,0.055791
motion_search_eco,synth_cells,7948
motion_search_eco,timed_endpoints,28282
motion_search_eco,wire_length_um,3.16114e+06
search_partition,bench_band_start_cycles,805
search_partition,bench_columns,32
search_partition,bench_idle_end_ns,316009
search_partition,bench_idle_start_ns,294589
search_partition,bench_load_end_ns,293158
search_partition,bench_load_start_ns,42576
search_partition,bench_mb_cycles,4387
search_partition,bench_sustained_mb_cycles_w1,4949
search_partition,bench_sustained_mb_cycles_w2,4542
search_partition,bench_sustained_start_ns,357863
search_partition,bench_zero_bias_mbs,0
search_partition,cell_area_um2,468364
search_partition,core_area_um2,1.26979e+06
search_partition,die_area_um2,1.28913e+06
search_partition,excepted_endpoints,840
search_partition,exceptions,13
search_partition,hold_slack_ns,0.044031
search_partition,max_delays_ns,7.14
search_partition,period_ns,7.14
search_partition,power_mw,26.227
search_partition,setup_slack_ns,0.748064
search_partition,synth_cells,19930
search_partition,timed_endpoints,38946
search_partition,wire_length_um,1.3386e+06
search_partition_eco,bench_band_start_cycles,900
search_partition_eco,bench_columns,16
search_partition_eco,bench_idle_end_ns,550822
search_partition_eco,bench_idle_start_ns,529402
search_partition_eco,bench_load_end_ns,527971
search_partition_eco,bench_load_start_ns,42576
search_partition_eco,bench_mb_cycles,8498
search_partition_eco,bench_zero_bias_mbs,0
search_partition_eco,cell_area_um2,351810
search_partition_eco,core_area_um2,1.05331e+06
search_partition_eco,die_area_um2,1.07093e+06
search_partition_eco,excepted_endpoints,844
search_partition_eco,exceptions,14
search_partition_eco,hold_slack_ns,0.094024
search_partition_eco,max_delays_ns,7.14
search_partition_eco,period_ns,7.14
search_partition_eco,power_mw,21.2192
search_partition_eco,setup_slack_ns,0.650143
search_partition_eco,synth_cells,14198
search_partition_eco,timed_endpoints,30159
search_partition_eco,wire_length_um,1.04155e+06
