name,figure,value
gemfish_roi,bench_event_cycles,838
gemfish_roi,bench_lane_cycles,10056
gemfish_roi,bench_lanes,12
gemfish_roi,bench_samelayer_event_cycles,1029
gemfish_roi,bench_window_latency,1084
gemfish_roi,cell_area_um2,1.92055e+06
gemfish_roi,core_area_um2,4.39982e+06
gemfish_roi,die_area_um2,4.44437e+06
gemfish_roi,excepted_endpoints,14396
gemfish_roi,exceptions,10
gemfish_roi,hold_slack_ns,0.052122
gemfish_roi,lane_cycles,10056
gemfish_roi,max_delays_ns,7.14
gemfish_roi,period_ns,7.14
gemfish_roi,power_mw,127.966
gemfish_roi,setup_slack_ns,0.068996
gemfish_roi,synth_cells,123897
gemfish_roi,timed_endpoints,85458
gemfish_roi,wire_length_um,7.19934e+06
