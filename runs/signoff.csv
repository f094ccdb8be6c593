name,figure,value
btu_tile,bench_box_tests_per_cycle,16
btu_tile,bench_node_latency_cycles,17
btu_tile,cell_area_um2,8599.27
btu_tile,core_area_um2,14113.4
btu_tile,die_area_um2,14579.1
btu_tile,excepted_endpoints,0
btu_tile,exceptions,2
btu_tile,hold_slack_ns,0.007327
btu_tile,period_ns,0.9434
btu_tile,power_mw,22.1421
btu_tile,setup_slack_ns,0.017591
btu_tile,synth_cells,50661
btu_tile,timed_endpoints,35890
btu_tile,wire_length_um,286675
btu_top,bench_box_tests_per_cycle,16
btu_top,bench_node_latency_cycles,17
btu_top,cell_area_um2,11069.4
btu_top,core_area_um2,93301.3
btu_top,die_area_um2,159395
btu_top,excepted_endpoints,658
btu_top,exceptions,16
btu_top,hold_slack_ns,0.017774
btu_top,max_delays_ns,10.9434
btu_top,period_ns,0.9434
btu_top,power_mw,242.5
btu_top,setup_slack_ns,0.017274
btu_top,synth_cells,35651
btu_top,timed_endpoints,98138
btu_top,wire_length_um,1.44794e+06
