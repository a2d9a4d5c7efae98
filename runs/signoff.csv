name,figure,value
perham_repl,bench_copy_rate_aligned_pct,82.013
perham_repl,bench_copy_rate_line_pct,100
perham_repl,bench_copy_rate_pct,99.99
perham_repl,bench_copy_rate_stress_pct,80.863
perham_repl,bench_cycles,17075
perham_repl,bench_dec_rate_aligned_pct,82.022
perham_repl,bench_dec_rate_line_pct,100
perham_repl,bench_dec_rate_pct,99.97
perham_repl,bench_dec_rate_stress_pct,80.861
perham_repl,bench_first_copy_latency_cycles,6
perham_repl,bench_free_burst_latency_cycles,4
perham_repl,bench_free_latency_cycles,4
perham_repl,cell_area_um2,8717.95
perham_repl,core_area_um2,28688.1
perham_repl,die_area_um2,29444.7
perham_repl,excepted_endpoints,43205
perham_repl,exceptions,17
perham_repl,hold_slack_ns,0.00926
perham_repl,max_delays_ns,14.1198
perham_repl,period_ns,1.1198
perham_repl,power_mw,48.729
perham_repl,setup_slack_ns,0.050952
perham_repl,synth_cells,44646
perham_repl,timed_endpoints,61171
perham_repl,wire_length_um,395648
perham_repl_b8,bench_copy_rate_aligned_pct,99.98
perham_repl_b8,bench_copy_rate_line_pct,100
perham_repl_b8,bench_copy_rate_pct,100
perham_repl_b8,bench_copy_rate_stress_pct,99.954
perham_repl_b8,bench_cycles,17048
perham_repl_b8,bench_dec_rate_aligned_pct,99.98
perham_repl_b8,bench_dec_rate_line_pct,100
perham_repl_b8,bench_dec_rate_pct,100
perham_repl_b8,bench_dec_rate_stress_pct,99.954
perham_repl_b8,bench_first_copy_latency_cycles,6
perham_repl_b8,bench_free_burst_latency_cycles,4
perham_repl_b8,bench_free_latency_cycles,4
perham_repl_b8,cell_area_um2,9596.6
perham_repl_b8,core_area_um2,28688.1
perham_repl_b8,die_area_um2,29444.7
perham_repl_b8,excepted_endpoints,49283
perham_repl_b8,exceptions,17
perham_repl_b8,hold_slack_ns,0.010807
perham_repl_b8,max_delays_ns,14.1198
perham_repl_b8,period_ns,1.1198
perham_repl_b8,power_mw,36.0646
perham_repl_b8,setup_slack_ns,0.145673
perham_repl_b8,synth_cells,49728
perham_repl_b8,timed_endpoints,70805
perham_repl_b8,wire_length_um,458556
perham_repl_b8_1g,bench_copy_rate_aligned_pct,99.98
perham_repl_b8_1g,bench_copy_rate_line_pct,100
perham_repl_b8_1g,bench_copy_rate_pct,100
perham_repl_b8_1g,bench_copy_rate_stress_pct,99.954
perham_repl_b8_1g,bench_cycles,17524
perham_repl_b8_1g,bench_dec_rate_aligned_pct,99.98
perham_repl_b8_1g,bench_dec_rate_line_pct,100
perham_repl_b8_1g,bench_dec_rate_pct,100
perham_repl_b8_1g,bench_dec_rate_stress_pct,99.954
perham_repl_b8_1g,bench_first_copy_latency_cycles,6
perham_repl_b8_1g,bench_free_burst_latency_cycles,4
perham_repl_b8_1g,bench_free_latency_cycles,4
perham_repl_b8_1g,cell_area_um2,9596.6
perham_repl_b8_1g,core_area_um2,28688.1
perham_repl_b8_1g,die_area_um2,29444.7
perham_repl_b8_1g,excepted_endpoints,49283
perham_repl_b8_1g,exceptions,17
perham_repl_b8_1g,hold_slack_ns,0.010807
perham_repl_b8_1g,max_delays_ns,14
perham_repl_b8_1g,period_ns,1
perham_repl_b8_1g,power_mw,38.3031
perham_repl_b8_1g,setup_slack_ns,0.025873
perham_repl_b8_1g,synth_cells,49728
perham_repl_b8_1g,timed_endpoints,70805
perham_repl_b8_1g,wire_length_um,458556
perham_repl_b8s,bench_copy_rate_aligned_pct,99.98
perham_repl_b8s,bench_copy_rate_line_pct,100
perham_repl_b8s,bench_copy_rate_pct,100
perham_repl_b8s,bench_copy_rate_stress_pct,99.954
perham_repl_b8s,bench_cycles,17048
perham_repl_b8s,bench_dec_rate_aligned_pct,99.98
perham_repl_b8s,bench_dec_rate_line_pct,100
perham_repl_b8s,bench_dec_rate_pct,100
perham_repl_b8s,bench_dec_rate_stress_pct,99.954
perham_repl_b8s,bench_first_copy_latency_cycles,6
perham_repl_b8s,bench_free_burst_latency_cycles,4
perham_repl_b8s,bench_free_latency_cycles,4
perham_repl_b8s,cell_area_um2,9583.78
perham_repl_b8s,core_area_um2,25288.3
perham_repl_b8s,die_area_um2,25998.9
perham_repl_b8s,excepted_endpoints,49283
perham_repl_b8s,exceptions,17
perham_repl_b8s,hold_slack_ns,0.010161
perham_repl_b8s,max_delays_ns,14.1198
perham_repl_b8s,period_ns,1.1198
perham_repl_b8s,power_mw,35.8768
perham_repl_b8s,setup_slack_ns,0.149559
perham_repl_b8s,synth_cells,49728
perham_repl_b8s,timed_endpoints,70805
perham_repl_b8s,wire_length_um,450209
perham_repl_b8s_1g,bench_copy_rate_aligned_pct,99.98
perham_repl_b8s_1g,bench_copy_rate_line_pct,100
perham_repl_b8s_1g,bench_copy_rate_pct,100
perham_repl_b8s_1g,bench_copy_rate_stress_pct,99.954
perham_repl_b8s_1g,bench_cycles,17524
perham_repl_b8s_1g,bench_dec_rate_aligned_pct,99.98
perham_repl_b8s_1g,bench_dec_rate_line_pct,100
perham_repl_b8s_1g,bench_dec_rate_pct,100
perham_repl_b8s_1g,bench_dec_rate_stress_pct,99.954
perham_repl_b8s_1g,bench_first_copy_latency_cycles,6
perham_repl_b8s_1g,bench_free_burst_latency_cycles,4
perham_repl_b8s_1g,bench_free_latency_cycles,4
perham_repl_b8s_1g,cell_area_um2,9583.78
perham_repl_b8s_1g,core_area_um2,25288.3
perham_repl_b8s_1g,die_area_um2,25998.9
perham_repl_b8s_1g,excepted_endpoints,49283
perham_repl_b8s_1g,exceptions,17
perham_repl_b8s_1g,hold_slack_ns,0.010161
perham_repl_b8s_1g,max_delays_ns,14
perham_repl_b8s_1g,period_ns,1
perham_repl_b8s_1g,power_mw,38.0913
perham_repl_b8s_1g,setup_slack_ns,0.029759
perham_repl_b8s_1g,synth_cells,49728
perham_repl_b8s_1g,timed_endpoints,70805
perham_repl_b8s_1g,wire_length_um,450209
perham_repl_eco1,bench_copy_rate_aligned_pct,82.167
perham_repl_eco1,bench_copy_rate_line_pct,100
perham_repl_eco1,bench_copy_rate_pct,100
perham_repl_eco1,bench_copy_rate_stress_pct,81.36
perham_repl_eco1,bench_cycles,17048
perham_repl_eco1,bench_dec_rate_aligned_pct,82.333
perham_repl_eco1,bench_dec_rate_line_pct,100
perham_repl_eco1,bench_dec_rate_pct,99.97
perham_repl_eco1,bench_dec_rate_stress_pct,81.36
perham_repl_eco1,bench_first_copy_latency_cycles,6
perham_repl_eco1,bench_free_latency_cycles,5
perham_repl_eco1,cell_area_um2,8739.6
perham_repl_eco1,core_area_um2,28688.1
perham_repl_eco1,die_area_um2,29444.7
perham_repl_eco1,excepted_endpoints,7436
perham_repl_eco1,exceptions,16
perham_repl_eco1,hold_slack_ns,0.010858
perham_repl_eco1,max_delays_ns,4.1198
perham_repl_eco1,period_ns,1.1198
perham_repl_eco1,power_mw,48.5872
perham_repl_eco1,setup_slack_ns,0.05569
perham_repl_eco1,synth_cells,45148
perham_repl_eco1,timed_endpoints,49484
perham_repl_eco1,wire_length_um,409523
perham_repl_eco2,bench_copy_rate_aligned_pct,83.567
perham_repl_eco2,bench_copy_rate_line_pct,100
perham_repl_eco2,bench_copy_rate_pct,100
perham_repl_eco2,bench_copy_rate_stress_pct,81.04
perham_repl_eco2,bench_cycles,17048
perham_repl_eco2,bench_dec_rate_aligned_pct,83.567
perham_repl_eco2,bench_dec_rate_line_pct,100
perham_repl_eco2,bench_dec_rate_pct,99.97
perham_repl_eco2,bench_dec_rate_stress_pct,81
perham_repl_eco2,bench_first_copy_latency_cycles,6
perham_repl_eco2,bench_free_burst_latency_cycles,4
perham_repl_eco2,bench_free_latency_cycles,4
perham_repl_eco2,cell_area_um2,8739.6
perham_repl_eco2,core_area_um2,28688.1
perham_repl_eco2,die_area_um2,29444.7
perham_repl_eco2,excepted_endpoints,7436
perham_repl_eco2,exceptions,16
perham_repl_eco2,hold_slack_ns,0.010858
perham_repl_eco2,max_delays_ns,4.1198
perham_repl_eco2,period_ns,1.1198
perham_repl_eco2,power_mw,48.599
perham_repl_eco2,setup_slack_ns,0.05569
perham_repl_eco2,synth_cells,44772
perham_repl_eco2,timed_endpoints,49484
perham_repl_eco2,wire_length_um,410245
