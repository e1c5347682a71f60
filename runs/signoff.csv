name,figure,value
search_partition,bench_band_start_cycles,900
search_partition,bench_columns,16
search_partition,bench_idle_end_ns,550423
search_partition,bench_idle_start_ns,529003
search_partition,bench_load_end_ns,527571
search_partition,bench_load_start_ns,42176
search_partition,bench_mb_cycles,8498
search_partition,cell_area_um2,353583
search_partition,core_area_um2,1.05331e+06
search_partition,die_area_um2,1.07093e+06
search_partition,excepted_endpoints,844
search_partition,exceptions,14
search_partition,hold_slack_ns,0.043958
search_partition,max_delays_ns,7.14
search_partition,period_ns,7.14
search_partition,power_mw,20.782
search_partition,setup_slack_ns,0.715194
search_partition,synth_cells,14007
search_partition,timed_endpoints,29997
search_partition,wire_length_um,991290
