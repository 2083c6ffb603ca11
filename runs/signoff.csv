name,figure,value
fcm_engine,bench_result_latency_cycles,16
fcm_engine,bench_updates_per_cycle,1
fcm_engine,cell_area_um2,5833.25
fcm_engine,core_area_um2,144923
fcm_engine,die_area_um2,146920
fcm_engine,excepted_endpoints,1568
fcm_engine,exceptions,20
fcm_engine,hold_slack_ns,0.003922
fcm_engine,max_delays_ns,19.176
fcm_engine,period_ns,1.176
fcm_engine,power_mw,679.165
fcm_engine,setup_slack_ns,0.046432
fcm_engine,synth_cells,24970
fcm_engine,timed_endpoints,38157
fcm_engine,wire_length_um,444332
fcm_slice,bench_updates_per_cycle,1
fcm_slice,cell_area_um2,4440.02
fcm_slice,core_area_um2,13227
fcm_slice,die_area_um2,13474.3
fcm_slice,excepted_endpoints,0
fcm_slice,exceptions,2
fcm_slice,hold_slack_ns,0.009172
fcm_slice,period_ns,1.176
fcm_slice,power_mw,84.274
fcm_slice,setup_slack_ns,0.009096
fcm_slice,synth_cells,27203
fcm_slice,timed_endpoints,20238
fcm_slice,wire_length_um,246359
