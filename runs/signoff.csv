name,figure,value
rqu_tile,bench_drain_cycles,64
rqu_tile,bench_latency_cycles,10
rqu_tile,bench_workload_end_ns,1376.31
rqu_tile,bench_workload_start_ns,411.62
rqu_tile,cell_area_um2,2760.52
rqu_tile,core_area_um2,4483.64
rqu_tile,die_area_um2,4777.57
rqu_tile,excepted_endpoints,260
rqu_tile,exceptions,4
rqu_tile,hold_slack_ns,0.002074
rqu_tile,max_delays_ns,0.943
rqu_tile,period_ns,0.943
rqu_tile,power_mw,12.4532
rqu_tile,setup_slack_ns,0.013624
rqu_tile,synth_cells,19389
rqu_tile,timed_endpoints,10246
rqu_tile,wire_length_um,70925
rqu_tile_eco1,bench_drain_cycles,64
rqu_tile_eco1,bench_latency_cycles,10
rqu_tile_eco1,bench_workload_end_ns,1376.31
rqu_tile_eco1,bench_workload_start_ns,411.62
rqu_tile_eco1,cell_area_um2,2740.4
rqu_tile_eco1,core_area_um2,4483.64
rqu_tile_eco1,die_area_um2,4777.57
rqu_tile_eco1,excepted_endpoints,260
rqu_tile_eco1,exceptions,4
rqu_tile_eco1,hold_slack_ns,0.003987
rqu_tile_eco1,max_delays_ns,0.943
rqu_tile_eco1,period_ns,0.943
rqu_tile_eco1,power_mw,13.848
rqu_tile_eco1,setup_slack_ns,0.012549
rqu_tile_eco1,synth_cells,18208
rqu_tile_eco1,timed_endpoints,9724
rqu_tile_eco1,wire_length_um,66293.6
rqu_top,bench_drain_cycles,64
rqu_top,bench_latency_cycles,10
rqu_top,bench_workload_end_ns,1376.31
rqu_top,bench_workload_start_ns,411.62
rqu_top,cell_area_um2,2225.71
rqu_top,core_area_um2,63888.4
rqu_top,die_area_um2,64995.3
rqu_top,excepted_endpoints,56
rqu_top,exceptions,10
rqu_top,hold_slack_ns,0.005428
rqu_top,max_delays_ns,0.943
rqu_top,period_ns,0.943
rqu_top,power_mw,123.242
rqu_top,setup_slack_ns,0.024326
rqu_top,synth_cells,7805
rqu_top,timed_endpoints,17876
rqu_top,wire_length_um,531658
rqu_top_eco1,bench_drain_cycles,64
rqu_top_eco1,bench_latency_cycles,10
rqu_top_eco1,bench_workload_end_ns,1376.31
rqu_top_eco1,bench_workload_start_ns,411.62
rqu_top_eco1,cell_area_um2,2213.45
rqu_top_eco1,core_area_um2,63888.4
rqu_top_eco1,die_area_um2,64995.3
rqu_top_eco1,excepted_endpoints,56
rqu_top_eco1,exceptions,10
rqu_top_eco1,hold_slack_ns,0.003759
rqu_top_eco1,max_delays_ns,0.943
rqu_top_eco1,period_ns,0.943
rqu_top_eco1,power_mw,134.405
rqu_top_eco1,setup_slack_ns,0.028709
rqu_top_eco1,synth_cells,7828
rqu_top_eco1,timed_endpoints,17868
rqu_top_eco1,wire_length_um,529524
