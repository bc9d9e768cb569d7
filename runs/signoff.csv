name,figure,value
scrx,bench_symbols_per_cycle,8
scrx,cell_area_um2,3569.94
scrx,core_area_um2,104614
scrx,die_area_um2,106012
scrx,excepted_endpoints,868
scrx,exceptions,14
scrx,hold_slack_ns,0.012914
scrx,max_delays_ns,13.5556
scrx,period_ns,0.888889
scrx,power_mw,74.1078
scrx,setup_slack_ns,0.004604
scrx,synth_cells,9090
scrx,throughput_gbd,9
scrx,timed_endpoints,16301
scrx,wire_length_um,549774
scrx_lane,bench_symbols_per_cycle,8
scrx_lane,cell_area_um2,3948.61
scrx_lane,core_area_um2,7105.85
scrx_lane,die_area_um2,7377.63
scrx_lane,excepted_endpoints,0
scrx_lane,exceptions,3
scrx_lane,hold_slack_ns,0.008645
scrx_lane,period_ns,0.888889
scrx_lane,power_mw,5.4117
scrx_lane,setup_slack_ns,0.025383
scrx_lane,synth_cells,25675
scrx_lane,timed_endpoints,14930
scrx_lane,wire_length_um,123664
