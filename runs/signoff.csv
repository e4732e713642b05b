name,figure,value
rlc_bank,bench_bank_hit_lines_per_kcycle,1000
rlc_bank,bench_bank_invalidations_per_kcycle,1000
rlc_bank,bench_fill_installs_per_kcycle,1000
rlc_bank,bench_hit_latency_cycles,9
rlc_bank,bench_hit_lines_per_kcycle,1998
rlc_bank,bench_mixed_fill_installs_per_kcycle,894
rlc_bank,bench_mixed_hit_lines_per_kcycle,892
rlc_bank,bench_one_bank_acknowledge_cycles,20
rlc_bank,bench_one_bank_request_credit_cycles,58
rlc_bank,cell_area_um2,5515.13
rlc_bank,core_area_um2,33592.3
rlc_bank,die_area_um2,33592.3
rlc_bank,excepted_endpoints,0
rlc_bank,exceptions,2
rlc_bank,hold_slack_ns,0.007687
rlc_bank,period_ns,1
rlc_bank,power_mw,73.0304
rlc_bank,setup_slack_ns,0.00621
rlc_bank,synth_cells,25281
rlc_bank,timed_endpoints,35718
rlc_bank,wire_length_um,302280
rlc_bank_eco,bench_bank_hit_lines_per_kcycle,1000
rlc_bank_eco,bench_bank_invalidations_per_kcycle,1000
rlc_bank_eco,bench_fill_installs_per_kcycle,1000
rlc_bank_eco,bench_hit_latency_cycles,9
rlc_bank_eco,bench_hit_lines_per_kcycle,1998
rlc_bank_eco,bench_mixed_fill_installs_per_kcycle,894
rlc_bank_eco,bench_mixed_hit_lines_per_kcycle,892
rlc_bank_eco,bench_one_bank_acknowledge_cycles,20
rlc_bank_eco,bench_one_bank_request_credit_cycles,58
rlc_bank_eco,cell_area_um2,5619
rlc_bank_eco,core_area_um2,33592.3
rlc_bank_eco,die_area_um2,33592.3
rlc_bank_eco,excepted_endpoints,0
rlc_bank_eco,exceptions,2
rlc_bank_eco,hold_slack_ns,0.009841
rlc_bank_eco,period_ns,1
rlc_bank_eco,power_mw,73.1207
rlc_bank_eco,setup_slack_ns,0.003952
rlc_bank_eco,synth_cells,25281
rlc_bank_eco,timed_endpoints,35718
rlc_bank_eco,wire_length_um,303183
rlc_top,bench_bank_hit_lines_per_kcycle,1000
rlc_top,bench_bank_invalidations_per_kcycle,1000
rlc_top,bench_fill_installs_per_kcycle,1000
rlc_top,bench_hit_latency_cycles,9
rlc_top,bench_hit_lines_per_kcycle,1998
rlc_top,bench_mixed_fill_installs_per_kcycle,894
rlc_top,bench_mixed_hit_lines_per_kcycle,892
rlc_top,bench_one_bank_acknowledge_cycles,20
rlc_top,bench_one_bank_request_credit_cycles,58
rlc_top,cell_area_um2,15357.8
rlc_top,core_area_um2,52966.7
rlc_top,die_area_um2,190023
rlc_top,excepted_endpoints,500
rlc_top,exceptions,14
rlc_top,hold_slack_ns,0.005976
rlc_top,max_delays_ns,1
rlc_top,period_ns,1
rlc_top,power_mw,366.469
rlc_top,setup_slack_ns,0.046065
rlc_top,synth_cells,47745
rlc_top,timed_endpoints,99334
rlc_top,wire_length_um,1.61975e+06
rlc_top_eco,bench_bank_hit_lines_per_kcycle,1000
rlc_top_eco,bench_bank_invalidations_per_kcycle,1000
rlc_top_eco,bench_fill_installs_per_kcycle,1000
rlc_top_eco,bench_hit_latency_cycles,9
rlc_top_eco,bench_hit_lines_per_kcycle,1998
rlc_top_eco,bench_mixed_fill_installs_per_kcycle,894
rlc_top_eco,bench_mixed_hit_lines_per_kcycle,892
rlc_top_eco,bench_one_bank_acknowledge_cycles,20
rlc_top_eco,bench_one_bank_request_credit_cycles,58
rlc_top_eco,cell_area_um2,15447.5
rlc_top_eco,core_area_um2,52966.7
rlc_top_eco,die_area_um2,190023
rlc_top_eco,excepted_endpoints,500
rlc_top_eco,exceptions,14
rlc_top_eco,hold_slack_ns,0.004998
rlc_top_eco,max_delays_ns,1
rlc_top_eco,period_ns,1
rlc_top_eco,power_mw,367.428
rlc_top_eco,setup_slack_ns,0.030915
rlc_top_eco,synth_cells,47745
rlc_top_eco,timed_endpoints,99334
rlc_top_eco,wire_length_um,1.62284e+06
