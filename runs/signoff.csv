name,figure,value
ccu_sched,bench_ack_permille,1000
ccu_sched,bench_cycles,18585
ccu_sched,bench_full_rate_grant_permille,1000
ccu_sched,bench_grant_latency_cycles,5
ccu_sched,bench_grant_permille,1000
ccu_sched,bench_light_ack_permille,1000
ccu_sched,bench_light_grant_permille,1000
ccu_sched,bench_light_mark_permille,1000
ccu_sched,bench_mark_latency_cycles,15
ccu_sched,bench_mark_permille,1000
ccu_sched,bench_measure_end_ns,18332
ccu_sched,bench_measure_start_ns,6282
ccu_sched,cell_area_um2,4832.6
ccu_sched,core_area_um2,10805.2
ccu_sched,die_area_um2,11260.9
ccu_sched,excepted_endpoints,316
ccu_sched,exceptions,8
ccu_sched,hold_slack_ns,0.009453
ccu_sched,max_delays_ns,11.205
ccu_sched,period_ns,1.205
ccu_sched,power_mw,16.2214
ccu_sched,setup_slack_ns,0.044886
ccu_sched,synth_cells,29299
ccu_sched,timed_endpoints,23370
ccu_sched,wire_length_um,238198
ccu_sched_eco,bench_ack_permille,1000
ccu_sched_eco,bench_cycles,12942
ccu_sched_eco,bench_grant_latency_cycles,5
ccu_sched_eco,bench_grant_permille,1000
ccu_sched_eco,bench_mark_latency_cycles,15
ccu_sched_eco,bench_mark_permille,1000
ccu_sched_eco,bench_measure_end_ns,6171
ccu_sched_eco,bench_measure_start_ns,3761
ccu_sched_eco,cell_area_um2,4719.79
ccu_sched_eco,core_area_um2,10805.2
ccu_sched_eco,die_area_um2,11260.9
ccu_sched_eco,excepted_endpoints,316
ccu_sched_eco,exceptions,8
ccu_sched_eco,hold_slack_ns,0.017387
ccu_sched_eco,max_delays_ns,11.205
ccu_sched_eco,period_ns,1.205
ccu_sched_eco,power_mw,15.6183
ccu_sched_eco,setup_slack_ns,0.038772
ccu_sched_eco,synth_cells,28892
ccu_sched_eco,timed_endpoints,22898
ccu_sched_eco,wire_length_um,242304
ccu_slice,bench_ack_permille,1000
ccu_slice,bench_cycles,18585
ccu_slice,bench_full_rate_grant_permille,1000
ccu_slice,bench_grant_latency_cycles,5
ccu_slice,bench_grant_permille,1000
ccu_slice,bench_light_ack_permille,1000
ccu_slice,bench_light_grant_permille,1000
ccu_slice,bench_light_mark_permille,1000
ccu_slice,bench_mark_latency_cycles,15
ccu_slice,bench_mark_permille,1000
ccu_slice,bench_measure_end_ns,18332
ccu_slice,bench_measure_start_ns,6282
ccu_slice,cell_area_um2,2878.22
ccu_slice,core_area_um2,6858.08
ccu_slice,die_area_um2,7239.14
ccu_slice,excepted_endpoints,864
ccu_slice,exceptions,10
ccu_slice,hold_slack_ns,0.013618
ccu_slice,max_delays_ns,11.205
ccu_slice,period_ns,1.205
ccu_slice,power_mw,12.7405
ccu_slice,setup_slack_ns,0.052799
ccu_slice,synth_cells,15427
ccu_slice,timed_endpoints,15264
ccu_slice,wire_length_um,104444
ccu_slice_eco,bench_ack_permille,1000
ccu_slice_eco,bench_cycles,12942
ccu_slice_eco,bench_grant_latency_cycles,5
ccu_slice_eco,bench_grant_permille,1000
ccu_slice_eco,bench_mark_latency_cycles,15
ccu_slice_eco,bench_mark_permille,1000
ccu_slice_eco,bench_measure_end_ns,6171
ccu_slice_eco,bench_measure_start_ns,3761
ccu_slice_eco,cell_area_um2,2806.43
ccu_slice_eco,core_area_um2,6858.08
ccu_slice_eco,die_area_um2,7239.14
ccu_slice_eco,excepted_endpoints,864
ccu_slice_eco,exceptions,10
ccu_slice_eco,hold_slack_ns,0.016353
ccu_slice_eco,max_delays_ns,11.205
ccu_slice_eco,period_ns,1.205
ccu_slice_eco,power_mw,12.0824
ccu_slice_eco,setup_slack_ns,0.067449
ccu_slice_eco,synth_cells,15397
ccu_slice_eco,timed_endpoints,15260
ccu_slice_eco,wire_length_um,102767
grebe_ccu,bench_ack_permille,1000
grebe_ccu,bench_cycles,18585
grebe_ccu,bench_full_rate_grant_permille,1000
grebe_ccu,bench_grant_latency_cycles,5
grebe_ccu,bench_grant_permille,1000
grebe_ccu,bench_light_ack_permille,1000
grebe_ccu,bench_light_grant_permille,1000
grebe_ccu,bench_light_mark_permille,1000
grebe_ccu,bench_mark_latency_cycles,15
grebe_ccu,bench_mark_permille,1000
grebe_ccu,bench_measure_end_ns,18332
grebe_ccu,bench_measure_start_ns,6282
grebe_ccu,cell_area_um2,2057.43
grebe_ccu,core_area_um2,56416.2
grebe_ccu,die_area_um2,57606.7
grebe_ccu,excepted_endpoints,212
grebe_ccu,exceptions,12
grebe_ccu,hold_slack_ns,0.009782
grebe_ccu,max_delays_ns,11.205
grebe_ccu,period_ns,1.205
grebe_ccu,power_mw,69.8222
grebe_ccu,setup_slack_ns,0.078605
grebe_ccu,synth_cells,5960
grebe_ccu,timed_endpoints,14102
grebe_ccu,wire_length_um,156993
grebe_ccu_eco,bench_ack_permille,1000
grebe_ccu_eco,bench_cycles,12942
grebe_ccu_eco,bench_grant_latency_cycles,5
grebe_ccu_eco,bench_grant_permille,1000
grebe_ccu_eco,bench_mark_latency_cycles,15
grebe_ccu_eco,bench_mark_permille,1000
grebe_ccu_eco,bench_measure_end_ns,6171
grebe_ccu_eco,bench_measure_start_ns,3761
grebe_ccu_eco,cell_area_um2,2139.56
grebe_ccu_eco,core_area_um2,56416.2
grebe_ccu_eco,die_area_um2,57606.7
grebe_ccu_eco,excepted_endpoints,212
grebe_ccu_eco,exceptions,12
grebe_ccu_eco,hold_slack_ns,0.017733
grebe_ccu_eco,max_delays_ns,11.205
grebe_ccu_eco,period_ns,1.205
grebe_ccu_eco,power_mw,65.2705
grebe_ccu_eco,setup_slack_ns,0.08474
grebe_ccu_eco,synth_cells,5960
grebe_ccu_eco,timed_endpoints,14102
grebe_ccu_eco,wire_length_um,143922
