name,figure,value
ccc_alloc,bench_cycles,16497
ccc_alloc,bench_fill_hit_cycles,9
ccc_alloc,bench_lane_rate_pct,96.8
ccc_alloc,bench_lane_rate_slow_pct,81.6
ccc_alloc,bench_migration_rate_pct,101.7
ccc_alloc,bench_port_rate_pct,100
ccc_alloc,cell_area_um2,14882.1
ccc_alloc,core_area_um2,30333.9
ccc_alloc,die_area_um2,31091.6
ccc_alloc,hold_slack_ns,-0.00338
ccc_alloc,period_ns,0.8333
ccc_alloc,power_mw,183.601
ccc_alloc,setup_slack_ns,-0.015271
ccc_alloc,synth_cells,83857
ccc_alloc,wire_length_um,875490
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
