name,figure,value
ior_lane,bench_drain_mbps,6979.3
ior_lane,bench_idle_begin_ns,3131
ior_lane,bench_idle_end_ns,17914
ior_lane,bench_load_begin_ns,1391
ior_lane,bench_load_end_ns,22547
ior_lane,cell_area_um2,425943
ior_lane,core_area_um2,939859
ior_lane,die_area_um2,981826
ior_lane,excepted_endpoints,442
ior_lane,exceptions,8
ior_lane,hold_slack_ns,0.055355
ior_lane,max_delays_ns,6
ior_lane,period_ns,8.696
ior_lane,power_mw,14.1417
ior_lane,setup_slack_ns,0.184337
ior_lane,synth_cells,13463
ior_lane,timed_endpoints,24773
ior_lane,wire_length_um,1.22659e+06
ior_top,bench_drain_mbps,6979.3
ior_top,bench_idle_begin_ns,3131
ior_top,bench_idle_end_ns,17914
ior_top,bench_load_begin_ns,1391
ior_top,bench_load_end_ns,22547
