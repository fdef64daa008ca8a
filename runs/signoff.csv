name,figure,value
fei_tile,bench_latency_cycles,10
fei_tile,bench_power_from_ns,6412
fei_tile,bench_power_to_ns,9326
fei_tile,bench_throughput_pct,100
fei_tile,cell_area_um2,8713.53
fei_tile,core_area_um2,16930.5
fei_tile,die_area_um2,17559.5
fei_tile,excepted_endpoints,0
fei_tile,exceptions,2
fei_tile,hold_slack_ns,-0.003433
fei_tile,period_ns,1
fei_tile,power_mw,35.9987
fei_tile,setup_slack_ns,0.002615
fei_tile,synth_cells,49502
fei_tile,timed_endpoints,38200
fei_tile,wire_length_um,401098
