name,figure,value
fcm_engine,bench_result_latency_cycles,16
fcm_engine,bench_updates_per_cycle,1
fcm_engine,cell_area_um2,5583.05
fcm_engine,core_area_um2,144923
fcm_engine,die_area_um2,146920
fcm_engine,excepted_endpoints,1804
fcm_engine,exceptions,19
fcm_engine,hold_slack_ns,0.005237
fcm_engine,max_delays_ns,19.176
fcm_engine,period_ns,1.176
fcm_engine,power_mw,347.037
fcm_engine,setup_slack_ns,0.025803
fcm_engine,synth_cells,24961
fcm_engine,timed_endpoints,47255
fcm_engine,wire_length_um,438216
fcm_slice,bench_updates_per_cycle,1
fcm_slice,cell_area_um2,4363.2
fcm_slice,core_area_um2,13227
fcm_slice,die_area_um2,13474.3
fcm_slice,excepted_endpoints,0
fcm_slice,exceptions,1
fcm_slice,hold_slack_ns,0.006845
fcm_slice,period_ns,1.176
fcm_slice,power_mw,42.7552
fcm_slice,setup_slack_ns,0.013243
fcm_slice,synth_cells,27272
fcm_slice,timed_endpoints,24886
fcm_slice,wire_length_um,251585
