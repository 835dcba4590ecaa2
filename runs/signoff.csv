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
