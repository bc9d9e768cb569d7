name,figure,value
scrx,bench_symbols_per_cycle,8
scrx,cell_area_um2,3278.01
scrx,core_area_um2,104614
scrx,die_area_um2,106012
scrx,excepted_endpoints,876
scrx,exceptions,13
scrx,hold_slack_ns,0.012767
scrx,max_delays_ns,13.5556
scrx,period_ns,0.888889
scrx,power_mw,72.5552
scrx,setup_slack_ns,0.157310
scrx,synth_cells,8956
scrx,throughput_gbd,9
scrx,timed_endpoints,18807
scrx,wire_length_um,544639
scrx_lane,bench_symbols_per_cycle,8
scrx_lane,cell_area_um2,3987.06
scrx_lane,core_area_um2,7105.85
scrx_lane,die_area_um2,7377.63
scrx_lane,excepted_endpoints,0
scrx_lane,exceptions,3
scrx_lane,hold_slack_ns,0.008867
scrx_lane,period_ns,0.888889
scrx_lane,power_mw,5.22793
scrx_lane,setup_slack_ns,0.019584
scrx_lane,synth_cells,25675
scrx_lane,timed_endpoints,14942
scrx_lane,wire_length_um,123986
