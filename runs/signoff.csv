name,figure,value
ccc_alloc,bench_cycles,16497
ccc_alloc,bench_fill_hit_cycles,9
ccc_alloc,bench_lane_rate_pct,96.8
ccc_alloc,bench_lane_rate_slow_pct,81.6
ccc_alloc,bench_migration_rate_pct,101.7
ccc_alloc,bench_port_rate_pct,100
ccc_alloc,cell_area_um2,14911.1
ccc_alloc,core_area_um2,30412.2
ccc_alloc,die_area_um2,31170.9
ccc_alloc,excepted_endpoints,8
ccc_alloc,exceptions,2
ccc_alloc,hold_slack_ns,0.001422
ccc_alloc,period_ns,0.8333
ccc_alloc,power_mw,183.824
ccc_alloc,setup_slack_ns,0.002247
ccc_alloc,synth_cells,83746
ccc_alloc,timed_endpoints,96280
ccc_alloc,wire_length_um,868517
ccc_lane,bench_cycles,16497
ccc_lane,bench_fill_hit_cycles,9
ccc_lane,bench_lane_rate_pct,96.8
ccc_lane,bench_lane_rate_slow_pct,81.6
ccc_lane,bench_migration_rate_pct,101.7
ccc_lane,bench_port_rate_pct,100
ccc_lane,cell_area_um2,13214.2
ccc_lane,core_area_um2,30490.6
ccc_lane,die_area_um2,31250.2
ccc_lane,excepted_endpoints,8
ccc_lane,exceptions,2
ccc_lane,hold_slack_ns,0.002995
ccc_lane,period_ns,0.8333
ccc_lane,power_mw,111.164
ccc_lane,setup_slack_ns,0.00136
ccc_lane,synth_cells,59123
ccc_lane,timed_endpoints,112289
ccc_lane,wire_length_um,830381
ccc_top,bench_cycles,16497
ccc_top,bench_fill_hit_cycles,9
ccc_top,bench_lane_rate_pct,96.8
ccc_top,bench_lane_rate_slow_pct,81.6
ccc_top,bench_migration_rate_pct,101.7
ccc_top,bench_port_rate_pct,100
ccc_top,cell_area_um2,11871.5
ccc_top,core_area_um2,220933
ccc_top,die_area_um2,223433
ccc_top,excepted_endpoints,88
ccc_top,exceptions,5
ccc_top,hold_slack_ns,0.00013
ccc_top,period_ns,0.8333
ccc_top,power_mw,641.162
ccc_top,setup_slack_ns,0.011281
ccc_top,synth_cells,30401
ccc_top,timed_endpoints,105608
ccc_top,wire_length_um,2.59622e+06
