name,figure,value
ior_lane,bench_drain_mbps,6951.2
ior_lane,bench_idle_begin_ns,3131
ior_lane,bench_idle_end_ns,17914
ior_lane,bench_load_begin_ns,1391
ior_lane,bench_load_end_ns,22547
ior_lane,cell_area_um2,450472
ior_lane,core_area_um2,958003
ior_lane,die_area_um2,1.00035e+06
ior_lane,excepted_endpoints,444
ior_lane,exceptions,8
ior_lane,hold_slack_ns,0.094431
ior_lane,max_delays_ns,6
ior_lane,period_ns,8.696
ior_lane,power_mw,6.22864
ior_lane,setup_slack_ns,0.132585
ior_lane,synth_cells,14353
ior_lane,timed_endpoints,25291
ior_lane,wire_length_um,1.31064e+06
ior_lane_eco,bench_drain_mbps,6951.2
ior_lane_eco,bench_idle_begin_ns,3131
ior_lane_eco,bench_idle_end_ns,17914
ior_lane_eco,bench_load_begin_ns,1391
ior_lane_eco,bench_load_end_ns,22547
ior_lane_eco,cell_area_um2,450490
ior_lane_eco,core_area_um2,958003
ior_lane_eco,die_area_um2,1.00035e+06
ior_lane_eco,excepted_endpoints,444
ior_lane_eco,exceptions,8
ior_lane_eco,hold_slack_ns,0.094426
ior_lane_eco,max_delays_ns,6
ior_lane_eco,period_ns,8.696
ior_lane_eco,power_mw,6.22838
ior_lane_eco,setup_slack_ns,0.132585
ior_lane_eco,synth_cells,14402
ior_lane_eco,timed_endpoints,25291
ior_lane_eco,wire_length_um,1.31068e+06
ior_top,bench_drain_mbps,6951.2
ior_top,bench_idle_begin_ns,3131
ior_top,bench_idle_end_ns,17914
ior_top,bench_load_begin_ns,1391
ior_top,bench_load_end_ns,22547
ior_top,cell_area_um2,387852
ior_top,core_area_um2,8.44253e+06
ior_top,die_area_um2,8.57775e+06
ior_top,excepted_endpoints,372
ior_top,exceptions,8
ior_top,hold_slack_ns,0.030463
ior_top,max_delays_ns,6
ior_top,period_ns,8.696
ior_top,power_mw,36.5094
ior_top,setup_slack_ns,0.128638
ior_top,synth_cells,13359
ior_top,timed_endpoints,19077
ior_top,wire_length_um,3.20437e+06
ior_top_eco,bench_drain_mbps,6951.2
ior_top_eco,bench_idle_begin_ns,3131
ior_top_eco,bench_idle_end_ns,17914
ior_top_eco,bench_load_begin_ns,1391
ior_top_eco,bench_load_end_ns,22547
ior_top_eco,cell_area_um2,387852
ior_top_eco,core_area_um2,8.44253e+06
ior_top_eco,die_area_um2,8.57775e+06
ior_top_eco,excepted_endpoints,372
ior_top_eco,exceptions,8
ior_top_eco,hold_slack_ns,0.030463
ior_top_eco,max_delays_ns,6
ior_top_eco,period_ns,8.696
ior_top_eco,power_mw,36.5084
ior_top_eco,setup_slack_ns,0.128908
ior_top_eco,synth_cells,13359
ior_top_eco,timed_endpoints,19077
ior_top_eco,wire_length_um,3.20437e+06
