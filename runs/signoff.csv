name,figure,value
sd_tile,bench_tile_interval_cycles,56
sd_tile,bench_tile_latency_cycles,127
sd_tile,cell_area_um2,7879.95
sd_tile,core_area_um2,19485.4
sd_tile,die_area_um2,20093.1
sd_tile,excepted_endpoints,0
sd_tile,exceptions,2
sd_tile,hold_slack_ns,0.011299
sd_tile,period_ns,0.943
sd_tile,power_mw,64.0493
sd_tile,setup_slack_ns,0.042271
sd_tile,synth_cells,44965
sd_tile,timed_endpoints,48266
sd_tile,wire_length_um,286436
