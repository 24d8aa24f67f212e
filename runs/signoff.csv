name,figure,value
longbill_tf,bench_frame_cycles,128
longbill_tf,bench_latency_cycles,176
longbill_tf,bench_seed_cycles,4
longbill_tf,cell_area_um2,1.81242e+06
longbill_tf,core_area_um2,4.89668e+06
longbill_tf,die_area_um2,5.02137e+06
longbill_tf,excepted_endpoints,8689
longbill_tf,exceptions,17
longbill_tf,hold_slack_ns,0.016799
longbill_tf,max_delays_ns,47
longbill_tf,period_ns,7
longbill_tf,power_mw,87.077
longbill_tf,setup_slack_ns,0.173418
longbill_tf,synth_cells,78683
longbill_tf,timed_endpoints,63029
longbill_tf,wire_length_um,6.55084e+06
longbill_tf_revb,bench_frame_cycles,128
longbill_tf_revb,bench_latency_cycles,176
longbill_tf_revb,bench_seed_cycles,4
longbill_tf_revb,cell_area_um2,1.81242e+06
longbill_tf_revb,core_area_um2,4.89668e+06
longbill_tf_revb,die_area_um2,5.02137e+06
longbill_tf_revb,excepted_endpoints,8713
longbill_tf_revb,exceptions,17
longbill_tf_revb,hold_slack_ns,0.017048
longbill_tf_revb,max_delays_ns,47
longbill_tf_revb,period_ns,7
longbill_tf_revb,power_mw,87.0192
longbill_tf_revb,setup_slack_ns,0.173092
longbill_tf_revb,synth_cells,78145
longbill_tf_revb,timed_endpoints,63053
longbill_tf_revb,wire_length_um,6.55394e+06
