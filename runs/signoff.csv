name,figure,value
btu_tile,bench_box_tests_per_cycle,16
btu_tile,bench_node_latency_cycles,17
btu_tile,bench_virus_window_from_ns,879.336
btu_tile,bench_virus_window_to_ns,1068.14
btu_tile,cell_area_um2,8739.66
btu_tile,core_area_um2,14113.4
btu_tile,die_area_um2,14579.1
btu_tile,excepted_endpoints,0
btu_tile,exceptions,2
btu_tile,hold_slack_ns,0.006737
btu_tile,period_ns,0.9434
btu_tile,power_mw,24.0263
btu_tile,setup_slack_ns,0.031833
btu_tile,synth_cells,51215
btu_tile,timed_endpoints,36034
btu_tile,wire_length_um,286042
btu_top,bench_box_tests_per_cycle,16
btu_top,bench_node_latency_cycles,17
btu_top,bench_virus_window_from_ns,879.336
btu_top,bench_virus_window_to_ns,1068.14
btu_top,cell_area_um2,9551.87
btu_top,core_area_um2,93301.3
btu_top,die_area_um2,159395
btu_top,excepted_endpoints,658
btu_top,exceptions,16
btu_top,hold_slack_ns,0.01326
btu_top,max_delays_ns,10.9434
btu_top,period_ns,0.9434
btu_top,power_mw,258.161
btu_top,setup_slack_ns,0.038924
btu_top,synth_cells,35801
btu_top,timed_endpoints,98126
btu_top,wire_length_um,1.35511e+06
