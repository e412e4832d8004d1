name,figure,value
dir_bank,bench_answers_in_window_per_1000_cycles,1999
dir_bank,bench_cycles,5524
dir_bank,bench_latency_max_cycles,9
dir_bank,bench_latency_spread_cycles,0
dir_bank,bench_lookups_per_100_cycles,200
dir_bank,bench_lowest_answers_per_100_cycles,199
dir_bank,bench_peak_cycles_in_a_row,3
dir_bank,bench_peak_lookups_per_cycle,3
dir_bank,cell_area_um2,3183.69
dir_bank,core_area_um2,7056.84
dir_bank,die_area_um2,7814.06
dir_bank,excepted_endpoints,0
dir_bank,exceptions,4
dir_bank,hold_slack_ns,0.009344
dir_bank,period_ns,1
dir_bank,power_mw,37.5703
dir_bank,setup_slack_ns,0.019828
dir_bank,synth_cells,15466
dir_bank,timed_endpoints,17058
dir_bank,wire_length_um,157633
dir_engine,bench_answers_in_window_per_1000_cycles,1999
dir_engine,bench_cycles,5524
dir_engine,bench_latency_max_cycles,9
dir_engine,bench_latency_spread_cycles,0
dir_engine,bench_lookups_per_100_cycles,200
dir_engine,bench_lowest_answers_per_100_cycles,199
dir_engine,bench_peak_cycles_in_a_row,3
dir_engine,bench_peak_lookups_per_cycle,3
dir_engine,cell_area_um2,4935.64
dir_engine,core_area_um2,7678.99
dir_engine,die_area_um2,8463.05
dir_engine,excepted_endpoints,0
dir_engine,exceptions,4
dir_engine,hold_slack_ns,0.005825
dir_engine,period_ns,1
dir_engine,power_mw,13.4001
dir_engine,setup_slack_ns,0.015035
dir_engine,synth_cells,31555
dir_engine,timed_endpoints,20682
dir_engine,wire_length_um,264969
dir_slice,bench_answers_in_window_per_1000_cycles,1999
dir_slice,bench_cycles,5524
dir_slice,bench_latency_max_cycles,9
dir_slice,bench_latency_spread_cycles,0
dir_slice,bench_lookups_per_100_cycles,200
dir_slice,bench_lowest_answers_per_100_cycles,199
dir_slice,bench_peak_cycles_in_a_row,3
dir_slice,bench_peak_lookups_per_cycle,3
dir_slice,cell_area_um2,5465.4
dir_slice,core_area_um2,54995.8
dir_slice,die_area_um2,54995.8
dir_slice,excepted_endpoints,256
dir_slice,exceptions,18
dir_slice,hold_slack_ns,0.008007
dir_slice,max_delays_ns,1
dir_slice,period_ns,1
dir_slice,power_mw,171.828
dir_slice,setup_slack_ns,0.014892
dir_slice,synth_cells,23333
dir_slice,timed_endpoints,30532
dir_slice,wire_length_um,357974
