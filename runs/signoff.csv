name,figure,value
concentrator,bench_cycles,37559
concentrator,bench_site_mpixels_per_s,208
concentrator,cell_area_um2,831240
concentrator,core_area_um2,7.34919e+06
concentrator,die_area_um2,7.75011e+06
concentrator,excepted_endpoints,15740
concentrator,exceptions,15
concentrator,hold_slack_ns,0.039359
concentrator,max_delays_ns,62.555
concentrator,period_ns,7.518
concentrator,power_mw,105.153
concentrator,setup_slack_ns,0.104341
concentrator,synth_cells,34921
concentrator,timed_endpoints,48704
concentrator,wire_length_um,2.7644e+06
concentrator_eco,bench_cycles,37559
concentrator_eco,bench_site_mpixels_per_s,208
concentrator_eco,cell_area_um2,831240
concentrator_eco,core_area_um2,7.34919e+06
concentrator_eco,die_area_um2,7.75011e+06
concentrator_eco,excepted_endpoints,15740
concentrator_eco,exceptions,15
concentrator_eco,hold_slack_ns,0.039359
concentrator_eco,max_delays_ns,62.555
concentrator_eco,period_ns,7.518
concentrator_eco,power_mw,105.154
concentrator_eco,setup_slack_ns,0.104341
concentrator_eco,synth_cells,34839
concentrator_eco,timed_endpoints,48704
concentrator_eco,wire_length_um,2.76645e+06
stats_lane,bench_cycles,338244
stats_lane,cell_area_um2,365104
stats_lane,core_area_um2,1.18412e+06
stats_lane,die_area_um2,1.19821e+06
stats_lane,excepted_endpoints,6776
stats_lane,exceptions,6
stats_lane,hold_slack_ns,0.114759
stats_lane,max_delays_ns,47.518
stats_lane,period_ns,7.518
stats_lane,power_mw,14.9221
stats_lane,setup_slack_ns,0.388262
stats_lane,synth_cells,14400
stats_lane,timed_endpoints,21753
stats_lane,wire_length_um,1.10922e+06
