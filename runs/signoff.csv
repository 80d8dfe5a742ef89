name,figure,value
spearmint,bench_bist_memories_passed,10
spearmint,bench_hits_lost,0
spearmint,bench_hits_misordered,0
spearmint,bench_merge_cycles_per_hit,8
spearmint,bench_offered_mhits,12.393
spearmint,bench_offered_mwords,12.5
spearmint,bench_peak_end_ns,713300
spearmint,bench_peak_start_ns,383300
spearmint,cell_area_um2,1.22842e+06
spearmint,core_area_um2,4.00808e+06
spearmint,die_area_um2,7.52954e+06
spearmint,excepted_endpoints,18202
spearmint,exceptions,28
spearmint,hold_slack_ns,0.061785
spearmint,max_delays_ns,48.695
spearmint,multicycles,1
spearmint,period_ns,8.695
spearmint,power_mw,61.802
spearmint,setup_slack_ns,0.274932
spearmint,synth_cells,56025
spearmint,timed_endpoints,105005
spearmint,wire_length_um,4.84511e+06
spearmint-compact,bench_bist_memories_passed,10
spearmint-compact,bench_hits_lost,0
spearmint-compact,bench_hits_misordered,0
spearmint-compact,bench_merge_cycles_per_hit,8
spearmint-compact,bench_offered_mhits,12.393
spearmint-compact,bench_offered_mwords,12.5
spearmint-compact,bench_peak_end_ns,713300
spearmint-compact,bench_peak_start_ns,383300
spearmint-compact,cell_area_um2,1.22704e+06
spearmint-compact,core_area_um2,3.04045e+06
spearmint-compact,die_area_um2,6.17522e+06
spearmint-compact,excepted_endpoints,18218
spearmint-compact,exceptions,28
spearmint-compact,hold_slack_ns,0.091403
spearmint-compact,max_delays_ns,48.695
spearmint-compact,multicycles,1
spearmint-compact,period_ns,8.695
spearmint-compact,power_mw,61.6225
spearmint-compact,setup_slack_ns,0.413759
spearmint-compact,synth_cells,56000
spearmint-compact,timed_endpoints,105057
spearmint-compact,wire_length_um,4.15507e+06
spearmint-deep,bench_bist_memories_passed,10
spearmint-deep,bench_hits_lost,0
spearmint-deep,bench_hits_misordered,0
spearmint-deep,bench_lag_hits_lost,0
spearmint-deep,bench_lag_peak_words,934
spearmint-deep,bench_merge_cycles_per_hit,8
spearmint-deep,bench_offered_mhits,12.396
spearmint-deep,bench_offered_mwords,12.504
spearmint-deep,bench_peak_end_ns,958400
spearmint-deep,bench_peak_start_ns,633300
spearmint-deep,cell_area_um2,1.21245e+06
spearmint-deep,core_area_um2,4.00808e+06
spearmint-deep,die_area_um2,7.52954e+06
spearmint-deep,excepted_endpoints,15722
spearmint-deep,exceptions,32
spearmint-deep,hold_slack_ns,0.056782
spearmint-deep,max_delays_ns,48.695
spearmint-deep,multicycles,3
spearmint-deep,period_ns,8.695
spearmint-deep,power_mw,47.4687
spearmint-deep,setup_slack_ns,0.668147
spearmint-deep,synth_cells,49015
spearmint-deep,timed_endpoints,107248
spearmint-deep,wire_length_um,4.9093e+06
spearmint-eco1,bench_bist_memories_passed,10
spearmint-eco1,bench_hits_lost,0
spearmint-eco1,bench_hits_misordered,0
spearmint-eco1,bench_merge_cycles_per_hit,8
spearmint-eco1,bench_offered_mhits,12.393
spearmint-eco1,bench_offered_mwords,12.5
spearmint-eco1,bench_peak_end_ns,713300
spearmint-eco1,bench_peak_start_ns,383300
spearmint-eco1,cell_area_um2,1.22842e+06
spearmint-eco1,core_area_um2,4.00808e+06
spearmint-eco1,die_area_um2,7.52954e+06
spearmint-eco1,excepted_endpoints,18218
spearmint-eco1,exceptions,28
spearmint-eco1,hold_slack_ns,0.061788
spearmint-eco1,max_delays_ns,48.695
spearmint-eco1,multicycles,1
spearmint-eco1,period_ns,8.695
spearmint-eco1,power_mw,61.8067
spearmint-eco1,setup_slack_ns,0.274938
spearmint-eco1,synth_cells,56000
spearmint-eco1,timed_endpoints,105037
spearmint-eco1,wire_length_um,4.85597e+06
spearmint-gated,bench_bist_memories_passed,10
spearmint-gated,bench_hits_lost,0
spearmint-gated,bench_hits_misordered,0
spearmint-gated,bench_merge_cycles_per_hit,8
spearmint-gated,bench_offered_mhits,12.393
spearmint-gated,bench_offered_mwords,12.5
spearmint-gated,bench_peak_end_ns,673400
spearmint-gated,bench_peak_start_ns,348300
spearmint-gated,cell_area_um2,1.17376e+06
spearmint-gated,core_area_um2,3.04045e+06
spearmint-gated,die_area_um2,6.17522e+06
spearmint-gated,excepted_endpoints,14396
spearmint-gated,exceptions,28
spearmint-gated,hold_slack_ns,0.057331
spearmint-gated,max_delays_ns,48.695
spearmint-gated,multicycles,1
spearmint-gated,period_ns,8.695
spearmint-gated,power_mw,45.2744
spearmint-gated,setup_slack_ns,0.684075
spearmint-gated,synth_cells,48846
spearmint-gated,timed_endpoints,104049
spearmint-gated,wire_length_um,4.07299e+06
