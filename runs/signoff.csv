name,figure,value
tns_part,bench_cycles,15487
tns_part,bench_hot_rows_per_kcycle,889
tns_part,bench_merge_latency_cycles,8
tns_part,bench_rows_per_kcycle,889
tns_part,cell_area_um2,8084.46
tns_part,core_area_um2,38090.54
tns_part,die_area_um2,38955.66
tns_part,excepted_endpoints,12
tns_part,exceptions,3
tns_part,hold_slack_ns,0.008362
tns_part,period_ns,1
tns_part,power_mw,84.55
tns_part,setup_slack_ns,0.021215
tns_part,synth_cells,59031
tns_part,timed_endpoints,63068
tns_part,wire_length_um,466536.07
tns_top,bench_bist_cycles,5220
tns_top,bench_in_order_rows_per_kcycle,3999
tns_top,bench_rows_per_kcycle,3993
tns_top,cell_area_um2,7044.33
tns_top,core_area_um2,358598
tns_top,die_area_um2,364409
tns_top,excepted_endpoints,1086
tns_top,exceptions,16
tns_top,hold_slack_ns,-0.047333
tns_top,max_delays_ns,8
tns_top,period_ns,1
tns_top,power_mw,8.60422
tns_top,setup_slack_ns,-0.120201
tns_top,synth_cells,38348
tns_top,timed_endpoints,83178
tns_top,wire_length_um,700973
