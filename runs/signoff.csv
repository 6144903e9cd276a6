name,figure,value
bianca_disp,bench_dispatch_latency,9
bianca_disp,bench_ingress_stall_cycles,0
bianca_disp,bench_lookups_per_cycle,2
bianca_disp,bench_tailcall_latency,2
bianca_disp,bench_window_cycles,10000
bianca_disp,bench_window_descriptors,20000
bianca_disp,bench_window_end_ns,14126
bianca_disp,bench_window_start_ns,2366
bianca_disp,cell_area_um2,4478.63
bianca_disp,core_area_um2,136505
bianca_disp,die_area_um2,136505
bianca_disp,excepted_endpoints,72
bianca_disp,exceptions,3
bianca_disp,hold_slack_ns,0.018383
bianca_disp,multicycles,15
bianca_disp,period_ns,1.176
bianca_disp,power_mw,201.844
bianca_disp,setup_slack_ns,0.05876
bianca_disp,synth_cells,17783
bianca_disp,timed_endpoints,26004
bianca_disp,top_power_mw,34.5699
bianca_disp,wire_length_um,595711
bianca_disp_eco1,bench_dispatch_latency,9
bianca_disp_eco1,bench_ingress_stall_cycles,0
bianca_disp_eco1,bench_lookups_per_cycle,2
bianca_disp_eco1,bench_tailcall_latency,2
bianca_disp_eco1,bench_window_cycles,10000
bianca_disp_eco1,bench_window_descriptors,20000
bianca_disp_eco1,bench_window_end_ns,14126
bianca_disp_eco1,bench_window_start_ns,2366
bianca_disp_eco1,cell_area_um2,4478.63
bianca_disp_eco1,core_area_um2,136505
bianca_disp_eco1,die_area_um2,136505
bianca_disp_eco1,excepted_endpoints,72
bianca_disp_eco1,exceptions,3
bianca_disp_eco1,hold_slack_ns,0.018383
bianca_disp_eco1,multicycles,15
bianca_disp_eco1,period_ns,1.176
bianca_disp_eco1,power_mw,203.067
bianca_disp_eco1,setup_slack_ns,0.05876
bianca_disp_eco1,synth_cells,17783
bianca_disp_eco1,timed_endpoints,26004
bianca_disp_eco1,top_power_mw,34.5706
bianca_disp_eco1,wire_length_um,595711
flow_shard,bench_dispatch_latency,9
flow_shard,bench_ingress_stall_cycles,0
flow_shard,bench_lookups_per_cycle,2
flow_shard,bench_tailcall_latency,2
flow_shard,bench_window_cycles,10000
flow_shard,bench_window_descriptors,20000
flow_shard,bench_window_end_ns,14126
flow_shard,bench_window_start_ns,2366
flow_shard,cell_area_um2,7210.66
flow_shard,core_area_um2,23878.8
flow_shard,die_area_um2,24000.6
flow_shard,excepted_endpoints,0
flow_shard,exceptions,1
flow_shard,hold_slack_ns,0.01137
flow_shard,period_ns,1.176
flow_shard,power_mw,41.8184
flow_shard,setup_slack_ns,0.041317
flow_shard,synth_cells,36408
flow_shard,timed_endpoints,40030
flow_shard,wire_length_um,535749
flow_shard_eco1,bench_dispatch_latency,9
flow_shard_eco1,bench_ingress_stall_cycles,0
flow_shard_eco1,bench_lookups_per_cycle,2
flow_shard_eco1,bench_tailcall_latency,2
flow_shard_eco1,bench_window_cycles,10000
flow_shard_eco1,bench_window_descriptors,20000
flow_shard_eco1,bench_window_end_ns,14126
flow_shard_eco1,bench_window_start_ns,2366
flow_shard_eco1,cell_area_um2,7380.02
flow_shard_eco1,core_area_um2,23878.8
flow_shard_eco1,die_area_um2,24000.6
flow_shard_eco1,excepted_endpoints,0
flow_shard_eco1,exceptions,1
flow_shard_eco1,hold_slack_ns,0.01137
flow_shard_eco1,period_ns,1.176
flow_shard_eco1,power_mw,42.1242
flow_shard_eco1,setup_slack_ns,0.025736
flow_shard_eco1,synth_cells,36899
flow_shard_eco1,timed_endpoints,40030
flow_shard_eco1,wire_length_um,589978
