name,figure,value
veq,bench_latency_cycles,20
veq,bench_symbols_per_cycle,2
veq,bench_update_interval_cycles,192
veq,cell_area_um2,11164.5
veq,core_area_um2,20218.4
veq,die_area_um2,21492.1
veq,excepted_endpoints,400
veq,exceptions,18
veq,hold_slack_ns,0.015443
veq,max_delays_ns,10.7407
veq,period_ns,0.7407
veq,power_mw,95.8319
veq,setup_slack_ns,0.024803
veq,synth_cells,65323
veq,timed_endpoints,37298
veq,wire_length_um,493809
