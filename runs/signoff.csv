name,figure,value
sd_tile,bench_tile_interval_cycles,56
sd_tile,bench_tile_latency_cycles,127
sd_tile,cell_area_um2,7615.09
sd_tile,core_area_um2,19485.4
sd_tile,die_area_um2,20093.1
sd_tile,excepted_endpoints,0
sd_tile,exceptions,2
sd_tile,hold_slack_ns,0.013416
sd_tile,period_ns,0.943
sd_tile,power_mw,63.6848
sd_tile,setup_slack_ns,0.03087
sd_tile,synth_cells,44965
sd_tile,timed_endpoints,48266
sd_tile,wire_length_um,277330
sd_top,bench_tile_interval_cycles,56
sd_top,cell_area_um2,3228.93
sd_top,core_area_um2,211364
sd_top,die_area_um2,214381
sd_top,excepted_endpoints,408
sd_top,exceptions,8
sd_top,hold_slack_ns,0.013098
sd_top,max_delays_ns,0.943
sd_top,period_ns,0.943
sd_top,power_mw,515.681
sd_top,setup_slack_ns,0.02246
sd_top,synth_cells,10039
sd_top,throughput_mvectors_per_s,151.429
sd_top,timed_endpoints,23866
sd_top,wire_length_um,606145
sd_top_rev2,bench_idle_bound_hclk_edges,10
sd_top_rev2,bench_idle_core_release_hclk_edges,14
sd_top_rev2,bench_idle_hreset_hclk_edges,12
sd_top_rev2,bench_tile_interval_cycles,56
sd_top_rev2,cell_area_um2,3235.02
sd_top_rev2,core_area_um2,211364
sd_top_rev2,die_area_um2,214381
sd_top_rev2,excepted_endpoints,412
sd_top_rev2,exceptions,8
sd_top_rev2,hold_slack_ns,0.013098
sd_top_rev2,max_delays_ns,0.943
sd_top_rev2,period_ns,0.943
sd_top_rev2,power_mw,515.712
sd_top_rev2,setup_slack_ns,0.022166
sd_top_rev2,synth_cells,10071
sd_top_rev2,throughput_mvectors_per_s,151.429
sd_top_rev2,timed_endpoints,23894
sd_top_rev2,wire_length_um,609667
sd_top_si,bench_idle_bound_hclk_edges,10
sd_top_si,bench_idle_core_release_hclk_edges,14
sd_top_si,bench_idle_hreset_hclk_edges,12
sd_top_si,bench_tile_interval_cycles,56
sd_top_si,cell_area_um2,3261.9
sd_top_si,core_area_um2,211364
sd_top_si,die_area_um2,214381
sd_top_si,excepted_endpoints,412
sd_top_si,exceptions,8
sd_top_si,hold_slack_ns,0.013098
sd_top_si,max_delays_ns,0.943
sd_top_si,period_ns,0.943
sd_top_si,power_mw,515.713
sd_top_si,setup_slack_ns,0.021754
sd_top_si,synth_cells,10071
sd_top_si,throughput_mvectors_per_s,151.429
sd_top_si,timed_endpoints,23894
sd_top_si,wire_length_um,613410
