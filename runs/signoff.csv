name,figure,value
trn_lane,bench_grant_latency_half_cycles,3
trn_lane,bench_map_search_cycles,270
trn_lane,cell_area_um2,2280.31
trn_lane,core_area_um2,4126.72
trn_lane,die_area_um2,4414.36
trn_lane,excepted_endpoints,0
trn_lane,exceptions,4
trn_lane,hold_slack_ns,0.005285
trn_lane,period_ns,0.941176
trn_lane,power_mw,1.90566
trn_lane,setup_slack_ns,0.151565
trn_lane,synth_cells,12159
trn_lane,timed_endpoints,12256
trn_lane,wire_length_um,69289.2
trn_lane_36g,bench_grant_latency_half_cycles,3
trn_lane_36g,bench_map_search_cycles,270
trn_lane_36g,cell_area_um2,2280.31
trn_lane_36g,core_area_um2,4126.72
trn_lane_36g,die_area_um2,4414.36
trn_lane_36g,excepted_endpoints,0
trn_lane_36g,exceptions,4
trn_lane_36g,hold_slack_ns,0.005285
trn_lane_36g,period_ns,0.833333
trn_lane_36g,power_mw,2.1483
trn_lane_36g,setup_slack_ns,0.110594
trn_lane_36g,synth_cells,12159
trn_lane_36g,timed_endpoints,12256
trn_lane_36g,wire_length_um,69289.2
trn_top,bench_grant_latency_half_cycles,3
trn_top,bench_map_search_cycles,270
trn_top,cell_area_um2,4201.91
trn_top,core_area_um2,89382.5
trn_top,die_area_um2,90881.2
trn_top,excepted_endpoints,6114
trn_top,exceptions,22
trn_top,hold_slack_ns,0.005077
trn_top,max_delays_ns,10.9412
trn_top,multicycles,10
trn_top,period_ns,0.941176
trn_top,power_mw,30.9826
trn_top,setup_slack_ns,0.159632
trn_top,synth_cells,23812
trn_top,timed_endpoints,34576
trn_top,wire_length_um,443789
trn_top_36g,bench_grant_latency_half_cycles,3
trn_top_36g,bench_map_search_cycles,270
trn_top_36g,cell_area_um2,4201.91
trn_top_36g,core_area_um2,89382.5
trn_top_36g,die_area_um2,90881.2
trn_top_36g,excepted_endpoints,6114
trn_top_36g,exceptions,22
trn_top_36g,hold_slack_ns,0.005077
trn_top_36g,max_delays_ns,10.8333
trn_top_36g,multicycles,10
trn_top_36g,period_ns,0.833333
trn_top_36g,power_mw,33.1975
trn_top_36g,setup_slack_ns,0.097841
trn_top_36g,synth_cells,23812
trn_top_36g,timed_endpoints,34576
trn_top_36g,wire_length_um,443789
trn_top_eco1,bench_grant_latency_half_cycles,3
trn_top_eco1,bench_map_search_cycles,270
trn_top_eco1,cell_area_um2,4139.33
trn_top_eco1,core_area_um2,89382.5
trn_top_eco1,die_area_um2,90881.2
trn_top_eco1,excepted_endpoints,6032
trn_top_eco1,exceptions,20
trn_top_eco1,hold_slack_ns,0.00523
trn_top_eco1,max_delays_ns,10.9412
trn_top_eco1,multicycles,10
trn_top_eco1,period_ns,0.941176
trn_top_eco1,power_mw,67.874
trn_top_eco1,setup_slack_ns,0.027701
trn_top_eco1,synth_cells,23615
trn_top_eco1,timed_endpoints,34516
trn_top_eco1,wire_length_um,437507
