name,figure,value
fei_tile,bench_latency_cycles,11
fei_tile,bench_power_from_ns,6413
fei_tile,bench_power_to_ns,9326
fei_tile,bench_throughput_pct,100
fei_tile,cell_area_um2,8891.86
fei_tile,core_area_um2,16930.5
fei_tile,die_area_um2,17559.5
fei_tile,excepted_endpoints,0
fei_tile,exceptions,2
fei_tile,hold_slack_ns,0.003877
fei_tile,period_ns,1
fei_tile,power_mw,37.5829
fei_tile,setup_slack_ns,0.00461
fei_tile,synth_cells,50309
fei_tile,timed_endpoints,40318
fei_tile,wire_length_um,406225
fei_top,bench_latency_cycles,11
fei_top,bench_power_from_ns,6413
fei_top,bench_power_to_ns,9326
fei_top,bench_throughput_pct,100
fei_top,cell_area_um2,2519.18
fei_top,core_area_um2,189147
fei_top,die_area_um2,190259
fei_top,excepted_endpoints,650
fei_top,exceptions,16
fei_top,hold_slack_ns,0.001303
fei_top,max_delays_ns,11
fei_top,period_ns,1
fei_top,power_mw,331.652
fei_top,setup_slack_ns,0.008474
fei_top,synth_cells,4451
fei_top,timed_endpoints,25332
fei_top,wire_length_um,185263
