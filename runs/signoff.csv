name,figure,value
l1_cluster,bench_host_load_latency,6
l1_cluster,bench_local_load_latency,4
l1_cluster,bench_local_requests_per_cycle,64
l1_cluster,bench_remote_load_latency,8
l1_cluster,bench_remote_requests_per_cycle,8
l1_cluster,bench_remote_uniform_requests_per_cycle,5.01
l1_cluster,bench_subword_stores_per_cycle,0.5
l1_cluster,cell_area_um2,3643.4
l1_cluster,core_area_um2,167949
l1_cluster,die_area_um2,169822
l1_cluster,excepted_endpoints,76
l1_cluster,exceptions,16
l1_cluster,hold_slack_ns,0.007497
l1_cluster,max_delays_ns,3
l1_cluster,period_ns,1.176
l1_cluster,power_mw,304.159
l1_cluster,setup_slack_ns,0.007219
l1_cluster,synth_cells,10044
l1_cluster,timed_endpoints,24708
l1_cluster,wire_length_um,737923
l1_cluster_eco,bench_host_load_latency,6
l1_cluster_eco,bench_local_load_latency,4
l1_cluster_eco,bench_local_requests_per_cycle,64
l1_cluster_eco,bench_remote_load_latency,8
l1_cluster_eco,bench_remote_requests_per_cycle,8
l1_cluster_eco,bench_remote_uniform_requests_per_cycle,5.01
l1_cluster_eco,bench_subword_stores_per_cycle,0.5
l1_cluster_eco,cell_area_um2,3646.88
l1_cluster_eco,core_area_um2,167949
l1_cluster_eco,die_area_um2,169822
l1_cluster_eco,excepted_endpoints,84
l1_cluster_eco,exceptions,16
l1_cluster_eco,hold_slack_ns,0.007458
l1_cluster_eco,max_delays_ns,3
l1_cluster_eco,period_ns,1.176
l1_cluster_eco,power_mw,304.16
l1_cluster_eco,setup_slack_ns,0.007217
l1_cluster_eco,synth_cells,10003
l1_cluster_eco,timed_endpoints,24716
l1_cluster_eco,wire_length_um,738272
l1_cluster_gated,bench_host_load_latency,6
l1_cluster_gated,bench_local_load_latency,4
l1_cluster_gated,bench_local_requests_per_cycle,64
l1_cluster_gated,bench_remote_load_latency,8
l1_cluster_gated,bench_remote_requests_per_cycle,8
l1_cluster_gated,bench_remote_uniform_requests_per_cycle,5.01
l1_cluster_gated,bench_subword_stores_per_cycle,0.5
l1_cluster_gated,cell_area_um2,3650.51
l1_cluster_gated,core_area_um2,167949
l1_cluster_gated,die_area_um2,169822
l1_cluster_gated,excepted_endpoints,84
l1_cluster_gated,exceptions,16
l1_cluster_gated,hold_slack_ns,0.007427
l1_cluster_gated,logic_power_mw,99.1049
l1_cluster_gated,max_delays_ns,3
l1_cluster_gated,period_ns,1.176
l1_cluster_gated,power_mw,265.898
l1_cluster_gated,setup_slack_ns,0.00287
l1_cluster_gated,synth_cells,10003
l1_cluster_gated,timed_endpoints,24716
l1_cluster_gated,wire_length_um,738403
l1_cluster_recover,bench_host_load_latency,6
l1_cluster_recover,bench_local_load_latency,4
l1_cluster_recover,bench_local_requests_per_cycle,64
l1_cluster_recover,bench_remote_load_latency,8
l1_cluster_recover,bench_remote_requests_per_cycle,8
l1_cluster_recover,bench_remote_uniform_requests_per_cycle,5.01
l1_cluster_recover,bench_subword_stores_per_cycle,0.5
l1_cluster_recover,cell_area_um2,3646.88
l1_cluster_recover,core_area_um2,167949
l1_cluster_recover,die_area_um2,169822
l1_cluster_recover,excepted_endpoints,84
l1_cluster_recover,exceptions,16
l1_cluster_recover,hold_slack_ns,0.007458
l1_cluster_recover,logic_power_mw,114.982
l1_cluster_recover,max_delays_ns,3
l1_cluster_recover,period_ns,1.176
l1_cluster_recover,power_mw,303.966
l1_cluster_recover,setup_slack_ns,0.007217
l1_cluster_recover,synth_cells,10003
l1_cluster_recover,timed_endpoints,24716
l1_cluster_recover,wire_length_um,738272
l1_cluster_repair,bench_host_load_latency,6
l1_cluster_repair,bench_local_load_latency,4
l1_cluster_repair,bench_local_requests_per_cycle,64
l1_cluster_repair,bench_remote_load_latency,8
l1_cluster_repair,bench_remote_requests_per_cycle,8
l1_cluster_repair,bench_remote_uniform_requests_per_cycle,5.01
l1_cluster_repair,bench_subword_stores_per_cycle,0.5
l1_cluster_repair,cell_area_um2,3652.1
l1_cluster_repair,core_area_um2,167949
l1_cluster_repair,die_area_um2,169822
l1_cluster_repair,excepted_endpoints,84
l1_cluster_repair,exceptions,16
l1_cluster_repair,hold_slack_ns,0.007503
l1_cluster_repair,logic_power_mw,99.1062
l1_cluster_repair,max_delays_ns,3
l1_cluster_repair,period_ns,1.176
l1_cluster_repair,power_as_release_1_3_mw,265.899
l1_cluster_repair,power_mw,292.779
l1_cluster_repair,setup_slack_ns,0.002872
l1_cluster_repair,synth_cells,10027
l1_cluster_repair,timed_endpoints,24720
l1_cluster_repair,wire_length_um,738414
l1_tile,bench_host_load_latency,6
l1_tile,bench_local_load_latency,4
l1_tile,bench_local_requests_per_cycle,64
l1_tile,bench_remote_load_latency,8
l1_tile,bench_remote_requests_per_cycle,8
l1_tile,bench_remote_uniform_requests_per_cycle,5.01
l1_tile,bench_subword_stores_per_cycle,0.5
l1_tile,cell_area_um2,3713.67
l1_tile,core_area_um2,17876.7
l1_tile,die_area_um2,18459
l1_tile,excepted_endpoints,0
l1_tile,exceptions,4
l1_tile,hold_slack_ns,0.00904
l1_tile,period_ns,1.176
l1_tile,power_mw,37.3319
l1_tile,setup_slack_ns,0.004664
l1_tile,synth_cells,18786
l1_tile,timed_endpoints,16542
l1_tile,wire_length_um,460637
l1_tile_gated,bench_host_load_latency,6
l1_tile_gated,bench_local_load_latency,4
l1_tile_gated,bench_local_requests_per_cycle,64
l1_tile_gated,bench_remote_load_latency,8
l1_tile_gated,bench_remote_requests_per_cycle,8
l1_tile_gated,bench_remote_uniform_requests_per_cycle,5.01
l1_tile_gated,bench_subword_stores_per_cycle,0.5
l1_tile_gated,cell_area_um2,3960.29
l1_tile_gated,core_area_um2,17876.7
l1_tile_gated,die_area_um2,18459
l1_tile_gated,excepted_endpoints,0
l1_tile_gated,exceptions,4
l1_tile_gated,hold_slack_ns,0.006201
l1_tile_gated,logic_power_mw,11.7104
l1_tile_gated,period_ns,1.176
l1_tile_gated,power_mw,32.5595
l1_tile_gated,setup_slack_ns,0.006133
l1_tile_gated,synth_cells,18568
l1_tile_gated,timed_endpoints,16714
l1_tile_gated,wire_length_um,479156
l1_tile_recover,bench_host_load_latency,6
l1_tile_recover,bench_local_load_latency,4
l1_tile_recover,bench_local_requests_per_cycle,64
l1_tile_recover,bench_remote_load_latency,8
l1_tile_recover,bench_remote_requests_per_cycle,8
l1_tile_recover,bench_remote_uniform_requests_per_cycle,5.01
l1_tile_recover,bench_subword_stores_per_cycle,0.5
l1_tile_recover,cell_area_um2,3713.67
l1_tile_recover,core_area_um2,17876.7
l1_tile_recover,die_area_um2,18459
l1_tile_recover,excepted_endpoints,0
l1_tile_recover,exceptions,4
l1_tile_recover,hold_slack_ns,0.00904
l1_tile_recover,logic_power_mw,13.6973
l1_tile_recover,period_ns,1.176
l1_tile_recover,power_mw,37.32
l1_tile_recover,setup_slack_ns,0.004664
l1_tile_recover,synth_cells,18786
l1_tile_recover,timed_endpoints,16542
l1_tile_recover,wire_length_um,460637
l1_tile_repair,bench_host_load_latency,6
l1_tile_repair,bench_local_load_latency,4
l1_tile_repair,bench_local_requests_per_cycle,64
l1_tile_repair,bench_remote_load_latency,8
l1_tile_repair,bench_remote_requests_per_cycle,8
l1_tile_repair,bench_remote_uniform_requests_per_cycle,5.01
l1_tile_repair,bench_subword_stores_per_cycle,0.5
l1_tile_repair,cell_area_um2,3960.47
l1_tile_repair,core_area_um2,17876.7
l1_tile_repair,die_area_um2,18459
l1_tile_repair,excepted_endpoints,0
l1_tile_repair,exceptions,4
l1_tile_repair,hold_slack_ns,0.006173
l1_tile_repair,logic_power_mw,11.7104
l1_tile_repair,period_ns,1.176
l1_tile_repair,power_mw,35.9195
l1_tile_repair,setup_slack_ns,0.006132
l1_tile_repair,synth_cells,18794
l1_tile_repair,timed_endpoints,16714
l1_tile_repair,wire_length_um,479147
