name,figure,value
adf_bank,bench_bits_read_per_cycle,1024
adf_bank,bench_latency_cycles,9
adf_bank,bench_lookup_sets_per_cycle,1
adf_bank,cell_area_um2,3161.24
adf_bank,core_area_um2,11547.4
adf_bank,die_area_um2,12018.6
adf_bank,excepted_endpoints,0
adf_bank,exceptions,2
adf_bank,hold_slack_ns,0.005759
adf_bank,period_ns,0.909
adf_bank,power_mw,31.2991
adf_bank,setup_slack_ns,0.020866
adf_bank,synth_cells,18292
adf_bank,timed_endpoints,15764
adf_bank,wire_length_um,261312
