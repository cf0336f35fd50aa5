name,figure,value
concentrator,bench_cycles,37471
concentrator,bench_site_mpixels_per_s,208
concentrator,cell_area_um2,843284
concentrator,core_area_um2,7.34919e+06
concentrator,die_area_um2,7.75011e+06
concentrator,excepted_endpoints,15940
concentrator,exceptions,23
concentrator,hold_slack_ns,0.011527
concentrator,max_delays_ns,82.555
concentrator,period_ns,7.518
concentrator,power_mw,105.569
concentrator,setup_slack_ns,0.081543
concentrator,synth_cells,34915
concentrator,timed_endpoints,73058
concentrator,wire_length_um,2.82067e+06
stats_lane,bench_cycles,338218
stats_lane,cell_area_um2,367358
stats_lane,core_area_um2,1.18412e+06
stats_lane,die_area_um2,1.19821e+06
stats_lane,excepted_endpoints,6784
stats_lane,exceptions,9
stats_lane,hold_slack_ns,0.139005
stats_lane,max_delays_ns,54.185
stats_lane,period_ns,7.518
stats_lane,power_mw,14.9771
stats_lane,setup_slack_ns,0.256192
stats_lane,synth_cells,14627
stats_lane,timed_endpoints,32639
stats_lane,wire_length_um,1.13294e+06
