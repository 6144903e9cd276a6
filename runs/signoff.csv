name,figure,value
bianca_disp,bench_dispatch_latency,9
bianca_disp,bench_dispatch_low_edge,3
bianca_disp,bench_engine_share_lane0_words,654
bianca_disp,bench_engine_share_lane1_words,650
bianca_disp,bench_ingress_stall_cycles,0
bianca_disp,bench_lane_turn_parts,20
bianca_disp,bench_lane_turn_parts_in_order,20
bianca_disp,bench_lone_packet_wait,13
bianca_disp,bench_lone_result_wait,62
bianca_disp,bench_longest_result_wait_lane0,396
bianca_disp,bench_longest_result_wait_lane1,308
bianca_disp,bench_lookups_per_cycle,2
bianca_disp,bench_lowest_window_lookups_per_cycle,2
bianca_disp,bench_ready_low_edge,2
bianca_disp,bench_ready_rise_cycles,260
bianca_disp,bench_seeds_at_two,6
bianca_disp,bench_seeds_counted,6
bianca_disp,bench_share_lane0_descriptors,704
bianca_disp,bench_share_lane1_descriptors,710
bianca_disp,bench_tailcall_latency,2
bianca_disp,bench_tailcall_wait_other_engines,3
bianca_disp,bench_tailcall_wait_shared_engine,3
bianca_disp,bench_window_cycles,10000
bianca_disp,bench_window_descriptors,20000
bianca_disp,bench_window_end_ns,14126
bianca_disp,bench_window_start_ns,2366
bianca_disp,bench_windows_at_two,18
bianca_disp,bench_windows_counted,18
bianca_disp,cell_area_um2,4501.55
bianca_disp,core_area_um2,136505
bianca_disp,die_area_um2,136505
bianca_disp,excepted_endpoints,72
bianca_disp,exceptions,3
bianca_disp,hold_slack_ns,0.013169
bianca_disp,multicycles,15
bianca_disp,period_ns,1.176
bianca_disp,power_mw,203.168
bianca_disp,setup_slack_ns,0.084807
bianca_disp,synth_cells,17999
bianca_disp,timed_endpoints,26064
bianca_disp,top_power_mw,35.894
bianca_disp,wire_length_um,595129
bianca_disp_eco1,bench_dispatch_latency,9
bianca_disp_eco1,bench_dispatch_low_edge,3
bianca_disp_eco1,bench_engine_share_lane0_words,654
bianca_disp_eco1,bench_engine_share_lane1_words,650
bianca_disp_eco1,bench_ingress_stall_cycles,0
bianca_disp_eco1,bench_lane_turn_parts,20
bianca_disp_eco1,bench_lane_turn_parts_in_order,20
bianca_disp_eco1,bench_lone_packet_wait,13
bianca_disp_eco1,bench_lone_result_wait,62
bianca_disp_eco1,bench_longest_result_wait_lane0,396
bianca_disp_eco1,bench_longest_result_wait_lane1,308
bianca_disp_eco1,bench_lookups_per_cycle,2
bianca_disp_eco1,bench_lowest_window_lookups_per_cycle,2
bianca_disp_eco1,bench_ready_low_edge,2
bianca_disp_eco1,bench_ready_rise_cycles,260
bianca_disp_eco1,bench_seeds_at_two,6
bianca_disp_eco1,bench_seeds_counted,6
bianca_disp_eco1,bench_share_lane0_descriptors,704
bianca_disp_eco1,bench_share_lane1_descriptors,710
bianca_disp_eco1,bench_tailcall_latency,2
bianca_disp_eco1,bench_tailcall_wait_other_engines,3
bianca_disp_eco1,bench_tailcall_wait_shared_engine,3
bianca_disp_eco1,bench_window_cycles,10000
bianca_disp_eco1,bench_window_descriptors,20000
bianca_disp_eco1,bench_window_end_ns,14126
bianca_disp_eco1,bench_window_start_ns,2366
bianca_disp_eco1,bench_windows_at_two,18
bianca_disp_eco1,bench_windows_counted,18
bianca_disp_eco1,cell_area_um2,4501.55
bianca_disp_eco1,core_area_um2,136505
bianca_disp_eco1,die_area_um2,136505
bianca_disp_eco1,excepted_endpoints,72
bianca_disp_eco1,exceptions,3
bianca_disp_eco1,hold_slack_ns,0.013169
bianca_disp_eco1,multicycles,15
bianca_disp_eco1,period_ns,1.176
bianca_disp_eco1,power_mw,204.455
bianca_disp_eco1,setup_slack_ns,0.061716
bianca_disp_eco1,synth_cells,17999
bianca_disp_eco1,timed_endpoints,26064
bianca_disp_eco1,top_power_mw,35.9578
bianca_disp_eco1,wire_length_um,595129
flow_shard,bench_dispatch_latency,9
flow_shard,bench_dispatch_low_edge,3
flow_shard,bench_engine_share_lane0_words,654
flow_shard,bench_engine_share_lane1_words,650
flow_shard,bench_ingress_stall_cycles,0
flow_shard,bench_lane_turn_parts,20
flow_shard,bench_lane_turn_parts_in_order,20
flow_shard,bench_lone_packet_wait,13
flow_shard,bench_lone_result_wait,62
flow_shard,bench_longest_result_wait_lane0,396
flow_shard,bench_longest_result_wait_lane1,308
flow_shard,bench_lookups_per_cycle,2
flow_shard,bench_lowest_window_lookups_per_cycle,2
flow_shard,bench_ready_low_edge,2
flow_shard,bench_ready_rise_cycles,260
flow_shard,bench_seeds_at_two,6
flow_shard,bench_seeds_counted,6
flow_shard,bench_share_lane0_descriptors,704
flow_shard,bench_share_lane1_descriptors,710
flow_shard,bench_tailcall_latency,2
flow_shard,bench_tailcall_wait_other_engines,3
flow_shard,bench_tailcall_wait_shared_engine,3
flow_shard,bench_window_cycles,10000
flow_shard,bench_window_descriptors,20000
flow_shard,bench_window_end_ns,14126
flow_shard,bench_window_start_ns,2366
flow_shard,bench_windows_at_two,18
flow_shard,bench_windows_counted,18
flow_shard,cell_area_um2,7730.05
flow_shard,core_area_um2,23878.8
flow_shard,die_area_um2,24000.6
flow_shard,excepted_endpoints,0
flow_shard,exceptions,1
flow_shard,hold_slack_ns,0.015129
flow_shard,period_ns,1.176
flow_shard,power_mw,42.0686
flow_shard,setup_slack_ns,0.026392
flow_shard,synth_cells,38900
flow_shard,timed_endpoints,42234
flow_shard,wire_length_um,538313
flow_shard_eco1,bench_dispatch_latency,9
flow_shard_eco1,bench_dispatch_low_edge,3
flow_shard_eco1,bench_engine_share_lane0_words,654
flow_shard_eco1,bench_engine_share_lane1_words,650
flow_shard_eco1,bench_ingress_stall_cycles,0
flow_shard_eco1,bench_lane_turn_parts,20
flow_shard_eco1,bench_lane_turn_parts_in_order,20
flow_shard_eco1,bench_lone_packet_wait,13
flow_shard_eco1,bench_lone_result_wait,62
flow_shard_eco1,bench_longest_result_wait_lane0,396
flow_shard_eco1,bench_longest_result_wait_lane1,308
flow_shard_eco1,bench_lookups_per_cycle,2
flow_shard_eco1,bench_lowest_window_lookups_per_cycle,2
flow_shard_eco1,bench_ready_low_edge,2
flow_shard_eco1,bench_ready_rise_cycles,260
flow_shard_eco1,bench_seeds_at_two,6
flow_shard_eco1,bench_seeds_counted,6
flow_shard_eco1,bench_share_lane0_descriptors,704
flow_shard_eco1,bench_share_lane1_descriptors,710
flow_shard_eco1,bench_tailcall_latency,2
flow_shard_eco1,bench_tailcall_wait_other_engines,3
flow_shard_eco1,bench_tailcall_wait_shared_engine,3
flow_shard_eco1,bench_window_cycles,10000
flow_shard_eco1,bench_window_descriptors,20000
flow_shard_eco1,bench_window_end_ns,14126
flow_shard_eco1,bench_window_start_ns,2366
flow_shard_eco1,bench_windows_at_two,18
flow_shard_eco1,bench_windows_counted,18
flow_shard_eco1,cell_area_um2,7925.99
flow_shard_eco1,core_area_um2,23878.8
flow_shard_eco1,die_area_um2,24000.6
flow_shard_eco1,excepted_endpoints,0
flow_shard_eco1,exceptions,1
flow_shard_eco1,hold_slack_ns,0.015157
flow_shard_eco1,period_ns,1.176
flow_shard_eco1,power_mw,42.3901
flow_shard_eco1,setup_slack_ns,0.02228
flow_shard_eco1,synth_cells,39340
flow_shard_eco1,timed_endpoints,42234
flow_shard_eco1,wire_length_um,598532
