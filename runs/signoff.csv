name,figure,value
ccc_alloc,bench_cycles,16491
ccc_alloc,bench_fill_hit_cycles,9
ccc_alloc,bench_lane_rate_pct,100
ccc_alloc,bench_lane_rate_slow_pct,92.8
ccc_alloc,bench_migration_rate_pct,101.7
ccc_alloc,bench_port_rate_pct,100
ccc_alloc,cell_area_um2,15222.3
ccc_alloc,core_area_um2,30882.5
ccc_alloc,die_area_um2,31646.8
ccc_alloc,excepted_endpoints,8
ccc_alloc,exceptions,2
ccc_alloc,hold_slack_ns,0.002722
ccc_alloc,period_ns,0.8333
ccc_alloc,power_mw,184.705
ccc_alloc,setup_slack_ns,0.001041
ccc_alloc,synth_cells,86105
ccc_alloc,timed_endpoints,97195
ccc_alloc,wire_length_um,949490
ccc_lane,bench_cycles,16491
ccc_lane,bench_fill_hit_cycles,9
ccc_lane,bench_lane_rate_pct,100
ccc_lane,bench_lane_rate_slow_pct,92.8
ccc_lane,bench_migration_rate_pct,101.7
ccc_lane,bench_port_rate_pct,100
ccc_lane,cell_area_um2,13197.5
ccc_lane,core_area_um2,30569
ccc_lane,die_area_um2,31329.5
ccc_lane,excepted_endpoints,8
ccc_lane,exceptions,2
ccc_lane,hold_slack_ns,0.003207
ccc_lane,period_ns,0.8333
ccc_lane,power_mw,111.365
ccc_lane,setup_slack_ns,0.001717
ccc_lane,synth_cells,59173
ccc_lane,timed_endpoints,112504
ccc_lane,wire_length_um,840809
ccc_top,bench_cycles,16491
ccc_top,bench_fill_hit_cycles,9
ccc_top,bench_lane_rate_pct,100
ccc_top,bench_lane_rate_slow_pct,92.8
ccc_top,bench_migration_rate_pct,101.7
ccc_top,bench_port_rate_pct,100
ccc_top,cell_area_um2,10989.5
ccc_top,core_area_um2,221978
ccc_top,die_area_um2,224487
ccc_top,excepted_endpoints,88
ccc_top,exceptions,5
ccc_top,hold_slack_ns,0.00731
ccc_top,period_ns,0.8333
ccc_top,power_mw,641.139
ccc_top,setup_slack_ns,0.0064
ccc_top,synth_cells,30396
ccc_top,timed_endpoints,105608
ccc_top,wire_length_um,2.49857e+06
