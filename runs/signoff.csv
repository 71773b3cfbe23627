name,figure,value
gemfish_roi,bench_event_cycles,837
gemfish_roi,bench_lane_cycles,10044
gemfish_roi,bench_lanes,12
gemfish_roi,bench_samelayer_event_cycles,1029
gemfish_roi,bench_window_latency,1084
gemfish_roi,cell_area_um2,1.90656e+06
gemfish_roi,core_area_um2,4.39982e+06
gemfish_roi,die_area_um2,4.44437e+06
gemfish_roi,excepted_endpoints,14384
gemfish_roi,exceptions,10
gemfish_roi,hold_slack_ns,0.024139
gemfish_roi,lane_cycles,10044
gemfish_roi,max_delays_ns,7.14
gemfish_roi,period_ns,7.14
gemfish_roi,power_mw,77.5789
gemfish_roi,setup_slack_ns,0.089809
gemfish_roi,synth_cells,123940
gemfish_roi,timed_endpoints,74802
gemfish_roi,wire_length_um,7.03369e+06
