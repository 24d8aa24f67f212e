name,figure,value
longbill_tf,bench_frame_cycles,128
longbill_tf,bench_latency_cycles,176
longbill_tf,bench_seed_cycles,4
longbill_tf,cell_area_um2,2.02128e+06
longbill_tf,core_area_um2,4.89668e+06
longbill_tf,die_area_um2,5.02137e+06
longbill_tf,excepted_endpoints,8687
longbill_tf,exceptions,17
longbill_tf,hold_slack_ns,0.050202
longbill_tf,max_delays_ns,47
longbill_tf,period_ns,7
longbill_tf,power_mw,169.106
longbill_tf,setup_slack_ns,0.294829
longbill_tf,synth_cells,81287
longbill_tf,timed_endpoints,63022
longbill_tf,wire_length_um,6.48317e+06
longbill_tf_revb,bench_frame_cycles,128
longbill_tf_revb,bench_latency_cycles,176
longbill_tf_revb,bench_seed_cycles,4
longbill_tf_revb,cell_area_um2,2.02128e+06
longbill_tf_revb,core_area_um2,4.89668e+06
longbill_tf_revb,die_area_um2,5.02137e+06
longbill_tf_revb,excepted_endpoints,8711
longbill_tf_revb,exceptions,17
longbill_tf_revb,hold_slack_ns,0.010816
longbill_tf_revb,max_delays_ns,47
longbill_tf_revb,period_ns,7
longbill_tf_revb,power_mw,168.881
longbill_tf_revb,setup_slack_ns,0.294827
longbill_tf_revb,synth_cells,81843
longbill_tf_revb,timed_endpoints,63046
longbill_tf_revb,wire_length_um,6.48815e+06
