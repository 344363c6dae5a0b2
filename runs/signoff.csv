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
veq-lp,bench_latency_cycles,20
veq-lp,bench_symbols_per_cycle,2
veq-lp,bench_update_interval_cycles,192
veq-lp,cell_area_um2,11296.2
veq-lp,core_area_um2,20218.4
veq-lp,die_area_um2,21492.1
veq-lp,excepted_endpoints,396
veq-lp,exceptions,18
veq-lp,hold_slack_ns,0.013682
veq-lp,max_delays_ns,10.7407
veq-lp,period_ns,0.7407
veq-lp,power_mw,56.991
veq-lp,setup_slack_ns,0.019304
veq-lp,synth_cells,64397
veq-lp,timed_endpoints,37964
veq-lp,wire_length_um,480649
veq-r2,bench_latency_cycles,20
veq-r2,bench_symbols_per_cycle,2
veq-r2,bench_update_interval_cycles,192
veq-r2,cell_area_um2,11189.2
veq-r2,core_area_um2,20218.4
veq-r2,die_area_um2,21492.1
veq-r2,excepted_endpoints,396
veq-r2,exceptions,18
veq-r2,hold_slack_ns,0.012168
veq-r2,max_delays_ns,10.7407
veq-r2,period_ns,0.7407
veq-r2,power_mw,95.7498
veq-r2,setup_slack_ns,0.033735
veq-r2,synth_cells,66460
veq-r2,timed_endpoints,37398
veq-r2,wire_length_um,465243
veq-r2s,bench_latency_cycles,20
veq-r2s,bench_symbols_per_cycle,2
veq-r2s,bench_update_interval_cycles,192
veq-r2s,cell_area_um2,11295.5
veq-r2s,core_area_um2,20218.4
veq-r2s,die_area_um2,21492.1
veq-r2s,excepted_endpoints,396
veq-r2s,exceptions,18
veq-r2s,hold_slack_ns,0.009374
veq-r2s,max_delays_ns,10.7407
veq-r2s,period_ns,0.7407
veq-r2s,power_mw,96.054
veq-r2s,setup_slack_ns,0.033693
veq-r2s,synth_cells,66460
veq-r2s,timed_endpoints,37618
veq-r2s,wire_length_um,468044
veq-r3,bench_latency_cycles,20
veq-r3,bench_symbols_per_cycle,2
veq-r3,bench_update_interval_cycles,192
veq-r3,cell_area_um2,11295.5
veq-r3,core_area_um2,20218.4
veq-r3,die_area_um2,21492.1
veq-r3,excepted_endpoints,396
veq-r3,exceptions,18
veq-r3,hold_slack_ns,0.009394
veq-r3,max_delays_ns,10.7407
veq-r3,period_ns,0.7407
veq-r3,power_mw,96.0543
veq-r3,setup_slack_ns,0.02741
veq-r3,synth_cells,66002
veq-r3,timed_endpoints,37622
veq-r3,wire_length_um,468306
veq1,bench_latency_cycles,20
veq1,bench_symbols_per_cycle,1
veq1,bench_update_interval_cycles,192
veq1,cell_area_um2,8357.99
veq1,core_area_um2,15094.3
veq1,die_area_um2,16196.1
veq1,excepted_endpoints,396
veq1,exceptions,18
veq1,hold_slack_ns,0.016172
veq1,max_delays_ns,10.7407
veq1,period_ns,0.7407
veq1,power_mw,78.1076
veq1,setup_slack_ns,0.023624
veq1,synth_cells,49123
veq1,timed_endpoints,31156
veq1,wire_length_um,337334
veqf,bench_latency_cycles,20
veqf,bench_symbols_per_cycle,2
veqf,bench_update_interval_cycles,192
veqf,cell_area_um2,11783.4
veqf,core_area_um2,20787
veqf,die_area_um2,22077
veqf,excepted_endpoints,396
veqf,exceptions,18
veqf,hold_slack_ns,0.017464
veqf,max_delays_ns,10.6666
veqf,period_ns,0.6666
veqf,power_mw,104.127
veqf,setup_slack_ns,0.016399
veqf,synth_cells,69751
veqf,timed_endpoints,37710
veqf,wire_length_um,484656
