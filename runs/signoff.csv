name,figure,value
iex_cluster,bench_chain_per_kcycle,1000
iex_cluster,bench_latency_max,7
iex_cluster,bench_latency_min,7
iex_cluster,bench_ops_per_kcycle,4000
iex_cluster,cell_area_um2,2570.89
iex_cluster,core_area_um2,78570.5
iex_cluster,die_area_um2,79898.4
iex_cluster,excepted_endpoints,1462
iex_cluster,exceptions,14
iex_cluster,hold_slack_ns,0.015593
iex_cluster,latency_spread,0
iex_cluster,max_delays_ns,1
iex_cluster,period_ns,1.111
iex_cluster,power_mw,115.9
iex_cluster,setup_slack_ns,0.000689
iex_cluster,synth_cells,14653
iex_cluster,timed_endpoints,18558
iex_cluster,wire_length_um,328242
iex_tile,bench_chain_per_kcycle,1000
iex_tile,bench_latency_max,7
iex_tile,bench_latency_min,7
iex_tile,bench_ops_per_kcycle,4000
iex_tile,cell_area_um2,3024.42
iex_tile,core_area_um2,5696.81
iex_tile,die_area_um2,5878.42
iex_tile,excepted_endpoints,2572
iex_tile,exceptions,13
iex_tile,hold_slack_ns,0.002009
iex_tile,max_delays_ns,28.2672
iex_tile,period_ns,1.111
iex_tile,power_mw,10.2833
iex_tile,setup_slack_ns,0.00166
iex_tile,synth_cells,24493
iex_tile,timed_endpoints,9346
iex_tile,wire_length_um,207026
