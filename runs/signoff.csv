name,figure,value
fcm_engine,bench_result_latency_cycles,12
fcm_engine,bench_updates_per_cycle,1
fcm_engine,cell_area_um2,4540.37
fcm_engine,core_area_um2,138690
fcm_engine,die_area_um2,140668
fcm_engine,excepted_endpoints,1546
fcm_engine,exceptions,20
fcm_engine,hold_slack_ns,-0.163904
fcm_engine,max_delays_ns,19.176
fcm_engine,period_ns,1.176
fcm_engine,power_mw,681.777
fcm_engine,setup_slack_ns,-0.378691
fcm_engine,synth_cells,20071
fcm_engine,timed_endpoints,30342
fcm_engine,wire_length_um,510864
fcm_slice,bench_updates_per_cycle,1
fcm_slice,cell_area_um2,4368.58
fcm_slice,core_area_um2,13227
fcm_slice,die_area_um2,13474.3
fcm_slice,excepted_endpoints,0
fcm_slice,exceptions,2
fcm_slice,hold_slack_ns,0.009819
fcm_slice,period_ns,1.176
fcm_slice,power_mw,84.2887
fcm_slice,setup_slack_ns,0.01214
fcm_slice,synth_cells,27203
fcm_slice,timed_endpoints,20238
fcm_slice,wire_length_um,242544
