name,figure,value
scrx,bench_symbols_per_cycle,8
scrx,cell_area_um2,4000.93
scrx,core_area_um2,104614
scrx,die_area_um2,106012
scrx,excepted_endpoints,868
scrx,exceptions,14
scrx,hold_slack_ns,0.013018
scrx,max_delays_ns,13.5556
scrx,period_ns,0.888889
scrx,power_mw,91.1062
scrx,setup_slack_ns,0.021471
scrx,synth_cells,11583
scrx,throughput_gbd,9
scrx,timed_endpoints,16155
scrx,wire_length_um,675720
scrx_eco1,bench_symbols_per_cycle,8
scrx_eco1,cell_area_um2,4034.18
scrx_eco1,core_area_um2,104614
scrx_eco1,die_area_um2,106012
scrx_eco1,excepted_endpoints,868
scrx_eco1,exceptions,14
scrx_eco1,hold_slack_ns,0.01443
scrx_eco1,max_delays_ns,13.5556
scrx_eco1,period_ns,0.888889
scrx_eco1,power_mw,91.1082
scrx_eco1,setup_slack_ns,0.021462
scrx_eco1,synth_cells,11660
scrx_eco1,throughput_gbd,9
scrx_eco1,timed_endpoints,16155
scrx_eco1,wire_length_um,680431
scrx_lane,bench_symbols_per_cycle,8
scrx_lane,cell_area_um2,4062.37
scrx_lane,core_area_um2,7105.85
scrx_lane,die_area_um2,7377.63
scrx_lane,excepted_endpoints,0
scrx_lane,exceptions,3
scrx_lane,hold_slack_ns,0.009678
scrx_lane,period_ns,0.888889
scrx_lane,power_mw,6.02631
scrx_lane,setup_slack_ns,0.021286
scrx_lane,synth_cells,26425
scrx_lane,timed_endpoints,14908
scrx_lane,wire_length_um,126227
