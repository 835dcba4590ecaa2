name,figure,value
shiraz_awg,bench_dac_samples_per_cycle,2
shiraz_awg,bench_match_latency_cycles,10
shiraz_awg,bench_segment_interval_cycles,4
shiraz_awg,bench_window_end_ns,4658
shiraz_awg,bench_window_start_ns,2658
shiraz_awg,cell_area_um2,6747.68
shiraz_awg,core_area_um2,22094.5
shiraz_awg,die_area_um2,23416.7
shiraz_awg,excepted_endpoints,108
shiraz_awg,exceptions,14
shiraz_awg,hold_slack_ns,0.016759
shiraz_awg,match_latency_spread_cycles,0
shiraz_awg,max_delays_ns,0.7
shiraz_awg,period_ns,1
shiraz_awg,power_mw,54.4107
shiraz_awg,setup_slack_ns,0.041462
shiraz_awg,synth_cells,39359
shiraz_awg,timed_endpoints,30074
shiraz_awg,wire_length_um,366158
shiraz_awg_eco1,bench_dac_samples_per_cycle,2
shiraz_awg_eco1,bench_match_latency_cycles,10
shiraz_awg_eco1,bench_segment_interval_cycles,4
shiraz_awg_eco1,bench_window_end_ns,4658
shiraz_awg_eco1,bench_window_start_ns,2658
shiraz_awg_eco1,cell_area_um2,6842.32
shiraz_awg_eco1,core_area_um2,22094.5
shiraz_awg_eco1,die_area_um2,23416.7
shiraz_awg_eco1,excepted_endpoints,108
shiraz_awg_eco1,exceptions,15
shiraz_awg_eco1,hold_slack_ns,0.016182
shiraz_awg_eco1,match_latency_spread_cycles,0
shiraz_awg_eco1,max_delays_ns,0.7
shiraz_awg_eco1,period_ns,1
shiraz_awg_eco1,power_mw,54.5484
shiraz_awg_eco1,setup_slack_ns,0.01256
shiraz_awg_eco1,synth_cells,38775
shiraz_awg_eco1,timed_endpoints,30243
shiraz_awg_eco1,wire_length_um,372112
shiraz_awg_eco2,bench_dac_samples_per_cycle,2
shiraz_awg_eco2,bench_match_latency_cycles,10
shiraz_awg_eco2,bench_segment_interval_cycles,4
shiraz_awg_eco2,bench_window_end_ns,4658
shiraz_awg_eco2,bench_window_start_ns,2658
shiraz_awg_eco2,cell_area_um2,6842.32
shiraz_awg_eco2,core_area_um2,22094.5
shiraz_awg_eco2,die_area_um2,23416.7
shiraz_awg_eco2,excepted_endpoints,108
shiraz_awg_eco2,exceptions,15
shiraz_awg_eco2,hold_slack_ns,0.016182
shiraz_awg_eco2,match_latency_spread_cycles,0
shiraz_awg_eco2,max_delays_ns,0.7
shiraz_awg_eco2,period_ns,1
shiraz_awg_eco2,power_mw,54.5484
shiraz_awg_eco2,setup_slack_ns,0.01235
shiraz_awg_eco2,synth_cells,39246
shiraz_awg_eco2,timed_endpoints,30245
shiraz_awg_eco2,wire_length_um,372239
shiraz_awg_fast,bench_dac_samples_per_cycle,2
shiraz_awg_fast,bench_match_latency_cycles,10
shiraz_awg_fast,bench_segment_interval_cycles,4
shiraz_awg_fast,bench_window_end_ns,3884.8
shiraz_awg_fast,bench_window_start_ns,2216.8
shiraz_awg_fast,cell_area_um2,6871.41
shiraz_awg_fast,core_area_um2,22094.5
shiraz_awg_fast,die_area_um2,23416.7
shiraz_awg_fast,excepted_endpoints,108
shiraz_awg_fast,exceptions,15
shiraz_awg_fast,hold_slack_ns,0.016023
shiraz_awg_fast,match_latency_spread_cycles,0
shiraz_awg_fast,max_delays_ns,0.7
shiraz_awg_fast,period_ns,0.8333
shiraz_awg_fast,power_mw,67.1038
shiraz_awg_fast,setup_slack_ns,0.029713
shiraz_awg_fast,synth_cells,40162
shiraz_awg_fast,timed_endpoints,30163
shiraz_awg_fast,wire_length_um,360350
shiraz_awg_long,bench_dac_samples_per_cycle,2
shiraz_awg_long,bench_match_latency_cycles,10
shiraz_awg_long,bench_segment_interval_cycles,4
shiraz_awg_long,bench_window_end_ns,4622
shiraz_awg_long,bench_window_start_ns,2622
shiraz_awg_long,cell_area_um2,7594.84
shiraz_awg_long,core_area_um2,33542.2
shiraz_awg_long,die_area_um2,35166.7
shiraz_awg_long,die_aspect_ratio,1.4
shiraz_awg_long,excepted_endpoints,108
shiraz_awg_long,exceptions,15
shiraz_awg_long,hold_slack_ns,0.006888
shiraz_awg_long,match_latency_spread_cycles,0
shiraz_awg_long,max_delays_ns,0.7
shiraz_awg_long,period_ns,1
shiraz_awg_long,power_mw,81.3036
shiraz_awg_long,setup_slack_ns,0.020487
shiraz_awg_long,standard_cell_power_mw,13.1343
shiraz_awg_long,synth_cells,39249
shiraz_awg_long,timed_endpoints,40077
shiraz_awg_long,wire_length_um,527964
shiraz_awg_long2,bench_dac_samples_per_cycle,2
shiraz_awg_long2,bench_match_latency_cycles,10
shiraz_awg_long2,bench_segment_interval_cycles,4
shiraz_awg_long2,bench_window_end_ns,4622
shiraz_awg_long2,bench_window_start_ns,2622
shiraz_awg_long2,cell_area_um2,7567.65
shiraz_awg_long2,core_area_um2,33542.2
shiraz_awg_long2,die_area_um2,35166.7
shiraz_awg_long2,die_aspect_ratio,1.4
shiraz_awg_long2,excepted_endpoints,108
shiraz_awg_long2,exceptions,15
shiraz_awg_long2,hold_slack_ns,0.014019
shiraz_awg_long2,match_latency_spread_cycles,0
shiraz_awg_long2,max_delays_ns,0.7
shiraz_awg_long2,period_ns,1
shiraz_awg_long2,power_mw,81.1171
shiraz_awg_long2,setup_slack_ns,0.019519
shiraz_awg_long2,standard_cell_power_mw,12.9462
shiraz_awg_long2,synth_cells,39374
shiraz_awg_long2,timed_endpoints,40081
shiraz_awg_long2,wire_length_um,515146
shiraz_awg_lp,bench_dac_samples_per_cycle,2
shiraz_awg_lp,bench_match_latency_cycles,10
shiraz_awg_lp,bench_segment_interval_cycles,4
shiraz_awg_lp,bench_window_end_ns,4658
shiraz_awg_lp,bench_window_start_ns,2658
shiraz_awg_lp,cell_area_um2,6565.75
shiraz_awg_lp,core_area_um2,22094.5
shiraz_awg_lp,die_area_um2,23416.7
shiraz_awg_lp,excepted_endpoints,108
shiraz_awg_lp,exceptions,15
shiraz_awg_lp,hold_slack_ns,0.01496
shiraz_awg_lp,match_latency_spread_cycles,0
shiraz_awg_lp,max_delays_ns,0.7
shiraz_awg_lp,period_ns,1
shiraz_awg_lp,power_mw,49.0489
shiraz_awg_lp,setup_slack_ns,0.02146
shiraz_awg_lp,standard_cell_power_mw,12.9576
shiraz_awg_lp,synth_cells,34309
shiraz_awg_lp,timed_endpoints,30693
shiraz_awg_lp,wire_length_um,354393
shiraz_awg_lp2,bench_dac_samples_per_cycle,2
shiraz_awg_lp2,bench_match_latency_cycles,10
shiraz_awg_lp2,bench_segment_interval_cycles,4
shiraz_awg_lp2,bench_window_end_ns,4658
shiraz_awg_lp2,bench_window_start_ns,2658
shiraz_awg_lp2,cell_area_um2,6356.17
shiraz_awg_lp2,core_area_um2,22094.5
shiraz_awg_lp2,die_area_um2,23416.7
shiraz_awg_lp2,excepted_endpoints,108
shiraz_awg_lp2,exceptions,15
shiraz_awg_lp2,hold_slack_ns,0.016329
shiraz_awg_lp2,match_latency_spread_cycles,0
shiraz_awg_lp2,max_delays_ns,0.7
shiraz_awg_lp2,period_ns,1
shiraz_awg_lp2,power_mw,48.8796
shiraz_awg_lp2,release_standard_cell_power_mw,12.7872
shiraz_awg_lp2,setup_slack_ns,0.006036
shiraz_awg_lp2,standard_cell_power_mw,12.7872
shiraz_awg_lp2,synth_cells,34309
shiraz_awg_lp2,timed_endpoints,30693
shiraz_awg_lp2,wire_length_um,362604
shiraz_awg_lp3,bench_dac_samples_per_cycle,2
shiraz_awg_lp3,bench_match_latency_cycles,10
shiraz_awg_lp3,bench_segment_interval_cycles,4
shiraz_awg_lp3,bench_window_end_ns,4658
shiraz_awg_lp3,bench_window_start_ns,2658
shiraz_awg_lp3,cell_area_um2,6340.59
shiraz_awg_lp3,core_area_um2,22094.5
shiraz_awg_lp3,die_area_um2,23416.7
shiraz_awg_lp3,excepted_endpoints,108
shiraz_awg_lp3,exceptions,15
shiraz_awg_lp3,hold_slack_ns,0.015309
shiraz_awg_lp3,match_latency_spread_cycles,0
shiraz_awg_lp3,max_delays_ns,0.7
shiraz_awg_lp3,period_ns,1
shiraz_awg_lp3,power_mw,48.8538
shiraz_awg_lp3,setup_slack_ns,0.004994
shiraz_awg_lp3,standard_cell_power_mw,12.7643
shiraz_awg_lp3,synth_cells,33989
shiraz_awg_lp3,timed_endpoints,30697
shiraz_awg_lp3,wire_length_um,350942
