name,figure,value
efex_scorer,bench_seed_interval_cycles,6.69
efex_scorer,bench_tob_latency_cycles,82
efex_scorer,cell_area_um2,2844.43
efex_scorer,core_area_um2,7918.08
efex_scorer,die_area_um2,8710.85
efex_scorer,excepted_endpoints,0
efex_scorer,exceptions,4
efex_scorer,hold_slack_ns,0.005249
efex_scorer,period_ns,0.941
efex_scorer,power_mw,13.0455
efex_scorer,setup_slack_ns,0.008963
efex_scorer,synth_cells,17125
efex_scorer,timed_endpoints,15326
efex_scorer,wire_length_um,126699
efex_top,bench_seed_interval_cycles,6.69
efex_top,bench_tob_latency_cycles,82
efex_top,cell_area_um2,11377.1
efex_top,core_area_um2,70426.3
efex_top,die_area_um2,72782.9
efex_top,excepted_endpoints,58734
efex_top,exceptions,15
efex_top,hold_slack_ns,0.00515
efex_top,max_delays_ns,14.941
efex_top,period_ns,0.941
efex_top,power_mw,138.192
efex_top,setup_slack_ns,0.00094
efex_top,synth_cells,58005
efex_top,timed_endpoints,106038
efex_top,wire_length_um,860059
