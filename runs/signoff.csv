name,figure,value
adf_bank,bench_bits_read_per_cycle,1024
adf_bank,bench_latency_cycles,9
adf_bank,bench_lookup_sets_per_cycle,1
adf_bank,cell_area_um2,3000.14
adf_bank,core_area_um2,11547.4
adf_bank,die_area_um2,12018.6
adf_bank,excepted_endpoints,0
adf_bank,exceptions,2
adf_bank,hold_slack_ns,0.010333
adf_bank,period_ns,0.909
adf_bank,power_mw,30.9767
adf_bank,setup_slack_ns,0.079972
adf_bank,synth_cells,18292
adf_bank,timed_endpoints,15978
adf_bank,wire_length_um,260697
yreka_adf,bench_bits_read_per_cycle,1024
yreka_adf,bench_latency_cycles,9
yreka_adf,bench_lookup_sets_per_cycle,1
yreka_adf,cell_area_um2,4395.64
yreka_adf,core_area_um2,155828
yreka_adf,die_area_um2,157592
yreka_adf,excepted_endpoints,0
yreka_adf,exceptions,2
yreka_adf,hold_slack_ns,0.009819
yreka_adf,period_ns,0.909
yreka_adf,power_mw,290.065
yreka_adf,setup_slack_ns,0.020143
yreka_adf,synth_cells,19515
yreka_adf,timed_endpoints,25622
yreka_adf,wire_length_um,1.49625e+06
