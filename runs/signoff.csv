name,figure,value
fcm_slice,bench_updates_per_cycle,1
fcm_slice,cell_area_um2,4693
fcm_slice,core_area_um2,13227
fcm_slice,die_area_um2,13474.3
fcm_slice,excepted_endpoints,0
fcm_slice,exceptions,2
fcm_slice,hold_slack_ns,0.015683
fcm_slice,period_ns,1.176
fcm_slice,power_mw,84.6477
fcm_slice,setup_slack_ns,-0.025294
fcm_slice,synth_cells,27203
fcm_slice,timed_endpoints,20238
fcm_slice,wire_length_um,255282
