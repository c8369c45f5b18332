name,figure,value
mcrs_port,bench_channel_rate,0.3125
mcrs_port,bench_latency_cycles,13
mcrs_port,bench_lost_blocks,0
mcrs_port,cell_area_um2,5232.63
mcrs_port,core_area_um2,15148.7
mcrs_port,die_area_um2,15415.1
mcrs_port,excepted_endpoints,0
mcrs_port,exceptions,1
mcrs_port,hold_slack_ns,0.004682
mcrs_port,period_ns,0.94118
mcrs_port,power_mw,62.5776
mcrs_port,setup_slack_ns,0.008773
mcrs_port,synth_cells,35513
mcrs_port,timed_endpoints,25515
mcrs_port,wire_length_um,341345
mcrs_top,bench_channel_rate,0.3125
mcrs_top,bench_latency_cycles,13
mcrs_top,bench_lost_blocks,0
mcrs_top,cell_area_um2,9448.41
mcrs_top,core_area_um2,150429
mcrs_top,die_area_um2,151457
mcrs_top,excepted_endpoints,728
mcrs_top,exceptions,5
mcrs_top,hold_slack_ns,-0.020686
mcrs_top,max_delays_ns,0.94118
mcrs_top,multicycles,3
mcrs_top,period_ns,0.94118
mcrs_top,power_mw,514.893
mcrs_top,setup_slack_ns,0.001765
mcrs_top,synth_cells,34079
mcrs_top,timed_endpoints,64458
mcrs_top,wire_length_um,923024
