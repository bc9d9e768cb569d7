name,figure,value
scrx_lane,cell_area_um2,4063.1
scrx_lane,core_area_um2,9190.65
scrx_lane,die_area_um2,9499.39
scrx_lane,hold_slack_ns,0.008021
scrx_lane,period_ns,0.888889
scrx_lane,power_mw,6.08071
scrx_lane,setup_slack_ns,0.024553
scrx_lane,wire_length_um,133097
