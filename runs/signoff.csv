name,figure,value
l1_tile,bench_host_load_latency,6
l1_tile,bench_local_load_latency,4
l1_tile,bench_local_requests_per_cycle,64
l1_tile,bench_remote_load_latency,8
l1_tile,bench_remote_requests_per_cycle,8
l1_tile,bench_remote_uniform_requests_per_cycle,5.01
l1_tile,bench_subword_stores_per_cycle,0.5
l1_tile,cell_area_um2,3772.06
l1_tile,core_area_um2,17876.7
l1_tile,die_area_um2,18459
l1_tile,excepted_endpoints,0
l1_tile,exceptions,4
l1_tile,hold_slack_ns,0.01013
l1_tile,period_ns,1.176
l1_tile,power_mw,38.3725
l1_tile,setup_slack_ns,0.007927
l1_tile,synth_cells,18786
l1_tile,timed_endpoints,16542
l1_tile,wire_length_um,454748
