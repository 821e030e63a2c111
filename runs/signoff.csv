name,figure,value
tie_lane,bench_edge_load_pct,87.01
tie_lane,bench_idle_end_ns,26218.2
tie_lane,bench_idle_start_ns,24218.2
tie_lane,bench_load_end_ns,22267.8
tie_lane,bench_load_start_ns,1194.3
tie_lane,bench_lost_edges,0
tie_lane,cell_area_um2,6358.24
tie_lane,core_area_um2,8679.77
tie_lane,die_area_um2,9112.5
tie_lane,excepted_endpoints,396
tie_lane,exceptions,17
tie_lane,hold_slack_ns,0.010077
tie_lane,max_delays_ns,18.671
tie_lane,period_ns,1.111
tie_lane,power_mw,14.6039
tie_lane,setup_slack_ns,0.044379
tie_lane,synth_cells,36867
tie_lane,timed_endpoints,28624
tie_lane,wire_length_um,204028
tie_top,bench_edge_load_pct,87.01
tie_top,bench_idle_end_ns,26218.2
tie_top,bench_idle_start_ns,24218.2
tie_top,bench_load_end_ns,22267.8
tie_top,bench_load_start_ns,1194.3
tie_top,bench_lost_edges,0
tie_top,cell_area_um2,1658.61
tie_top,core_area_um2,120280
tie_top,die_area_um2,122040
tie_top,excepted_endpoints,735
tie_top,exceptions,26
tie_top,hold_slack_ns,0.009912
tie_top,max_delays_ns,21.671
tie_top,period_ns,1.111
tie_top,power_mw,245.566
tie_top,setup_slack_ns,0.039428
tie_top,synth_cells,3483
tie_top,timed_endpoints,11148
tie_top,wire_length_um,353705
