name,figure,value
veq,bench_latency_cycles,20
veq,bench_symbols_per_cycle,2
veq,bench_update_interval_cycles,192
veq,cell_area_um2,11181.9
veq,core_area_um2,20218.4
veq,die_area_um2,21492.1
veq,excepted_endpoints,396
veq,exceptions,18
veq,hold_slack_ns,0.012523
veq,max_delays_ns,10.7407
veq,period_ns,0.7407
veq,power_mw,95.7306
veq,setup_slack_ns,0.033774
veq,synth_cells,66214
veq,timed_endpoints,37362
veq,wire_length_um,464080
