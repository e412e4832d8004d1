name,figure,value
dir_bank,bench_cycles,5624
dir_bank,bench_latency_max_cycles,9
dir_bank,bench_latency_spread_cycles,0
dir_bank,bench_lookups_accepted_per_100_cycles,200
dir_bank,bench_lookups_per_100_cycles,200
dir_bank,bench_peak_lookups_per_100_cycles,110
dir_bank,cell_area_um2,3173.22
dir_bank,core_area_um2,7056.84
dir_bank,die_area_um2,7814.06
dir_bank,excepted_endpoints,0
dir_bank,exceptions,4
dir_bank,hold_slack_ns,0.005521
dir_bank,period_ns,1
dir_bank,power_mw,37.4724
dir_bank,setup_slack_ns,-0.004668
dir_bank,synth_cells,15141
dir_bank,timed_endpoints,16982
dir_bank,wire_length_um,158430
