name,figure,value
jacinth_mls,bench_backlog_cycles,5
jacinth_mls,bench_dup_heavy_accept_permille,535
jacinth_mls,bench_dup_heavy_bound_permille,600
jacinth_mls,bench_dup_heavy_cancel_permille,708
jacinth_mls,bench_dup_heavy_dup_permille,333
jacinth_mls,bench_dup_heavy_feedback_permille,685
jacinth_mls,bench_dup_heavy_link_permille,862
jacinth_mls,bench_heavy_from_ns,4244
jacinth_mls,bench_heavy_to_ns,15363
jacinth_mls,bench_latency_cycles,11
jacinth_mls,bench_throughput_permille,998
jacinth_mls,cell_area_um2,8574.88
jacinth_mls,core_area_um2,51308.8
jacinth_mls,die_area_um2,51409.1
jacinth_mls,dup_heavy_accept_share,0.891667
jacinth_mls,excepted_endpoints,1306
jacinth_mls,exceptions,25
jacinth_mls,hold_slack_ns,0.009253
jacinth_mls,max_delays_ns,33.333
jacinth_mls,period_ns,1.111
jacinth_mls,power_mw,92.7808
jacinth_mls,setup_slack_ns,0.015929
jacinth_mls,synth_cells,31666
jacinth_mls,timed_endpoints,83979
jacinth_mls,wire_length_um,638073
jacinth_mls_21,bench_backlog_cycles,5
jacinth_mls_21,bench_dup_heavy_accept_permille,537
jacinth_mls_21,bench_dup_heavy_bound_permille,603
jacinth_mls_21,bench_dup_heavy_cancel_permille,704
jacinth_mls_21,bench_dup_heavy_dup_permille,330
jacinth_mls_21,bench_dup_heavy_feedback_permille,684
jacinth_mls_21,bench_dup_heavy_link_permille,860
jacinth_mls_21,bench_heavy_from_ns,4244
jacinth_mls_21,bench_heavy_to_ns,15363
jacinth_mls_21,bench_latency_cycles,11
jacinth_mls_21,bench_throughput_permille,997
jacinth_mls_21,cell_area_um2,8242.57
jacinth_mls_21,core_area_um2,51308.8
jacinth_mls_21,die_area_um2,51409.1
jacinth_mls_21,dup_heavy_accept_share,0.890547
jacinth_mls_21,excepted_endpoints,1306
jacinth_mls_21,exceptions,25
jacinth_mls_21,hold_slack_ns,0.009442
jacinth_mls_21,max_delays_ns,33.333
jacinth_mls_21,period_ns,1.111
jacinth_mls_21,power_mw,105.108
jacinth_mls_21,setup_slack_ns,0.053504
jacinth_mls_21,synth_cells,31728
jacinth_mls_21,timed_endpoints,83763
jacinth_mls_21,wire_length_um,602213
jacinth_mls_eco,bench_backlog_cycles,5
jacinth_mls_eco,bench_dup_heavy_accept_permille,392
jacinth_mls_eco,bench_dup_heavy_bound_permille,603
jacinth_mls_eco,bench_dup_heavy_cancel_permille,513
jacinth_mls_eco,bench_dup_heavy_dup_permille,330
jacinth_mls_eco,bench_dup_heavy_feedback_permille,521
jacinth_mls_eco,bench_dup_heavy_link_permille,649
jacinth_mls_eco,bench_heavy_from_ns,4244
jacinth_mls_eco,bench_heavy_to_ns,15363
jacinth_mls_eco,bench_latency_cycles,11
jacinth_mls_eco,bench_throughput_permille,997
jacinth_mls_eco,cell_area_um2,7585.51
jacinth_mls_eco,core_area_um2,51308.8
jacinth_mls_eco,die_area_um2,51409.1
jacinth_mls_eco,excepted_endpoints,1306
jacinth_mls_eco,exceptions,25
jacinth_mls_eco,hold_slack_ns,0.007887
jacinth_mls_eco,max_delays_ns,33.333
jacinth_mls_eco,period_ns,1.111
jacinth_mls_eco,power_mw,97.9359
jacinth_mls_eco,setup_slack_ns,0.05289
jacinth_mls_eco,synth_cells,25612
jacinth_mls_eco,timed_endpoints,86179
jacinth_mls_eco,wire_length_um,483387
mls_slice,bench_backlog_cycles,5
mls_slice,bench_dup_heavy_accept_permille,535
mls_slice,bench_dup_heavy_bound_permille,600
mls_slice,bench_dup_heavy_cancel_permille,708
mls_slice,bench_dup_heavy_dup_permille,333
mls_slice,bench_dup_heavy_feedback_permille,685
mls_slice,bench_dup_heavy_link_permille,862
mls_slice,bench_heavy_from_ns,4244
mls_slice,bench_heavy_to_ns,15363
mls_slice,bench_latency_cycles,11
mls_slice,bench_throughput_permille,998
mls_slice,cell_area_um2,3514.12
mls_slice,core_area_um2,7338.52
mls_slice,die_area_um2,7407.11
mls_slice,excepted_endpoints,0
mls_slice,exceptions,9
mls_slice,hold_slack_ns,0.009675
mls_slice,period_ns,1.111
mls_slice,power_mw,14.6014
mls_slice,setup_slack_ns,0.04553
mls_slice,synth_cells,15424
mls_slice,timed_endpoints,44387
mls_slice,wire_length_um,159845
mls_slice_21,bench_backlog_cycles,5
mls_slice_21,bench_dup_heavy_accept_permille,537
mls_slice_21,bench_dup_heavy_bound_permille,603
mls_slice_21,bench_dup_heavy_cancel_permille,704
mls_slice_21,bench_dup_heavy_dup_permille,330
mls_slice_21,bench_dup_heavy_feedback_permille,684
mls_slice_21,bench_dup_heavy_link_permille,860
mls_slice_21,bench_heavy_from_ns,4244
mls_slice_21,bench_heavy_to_ns,15363
mls_slice_21,bench_latency_cycles,11
mls_slice_21,bench_throughput_permille,997
mls_slice_21,cell_area_um2,3321.81
mls_slice_21,core_area_um2,7338.52
mls_slice_21,die_area_um2,7407.11
mls_slice_21,excepted_endpoints,0
mls_slice_21,exceptions,9
mls_slice_21,hold_slack_ns,0.008002
mls_slice_21,period_ns,1.111
mls_slice_21,power_mw,16.9933
mls_slice_21,setup_slack_ns,0.058274
mls_slice_21,synth_cells,14602
mls_slice_21,timed_endpoints,42191
mls_slice_21,wire_length_um,146736
mls_slice_eco,bench_backlog_cycles,5
mls_slice_eco,bench_dup_heavy_accept_permille,392
mls_slice_eco,bench_dup_heavy_bound_permille,603
mls_slice_eco,bench_dup_heavy_cancel_permille,513
mls_slice_eco,bench_dup_heavy_dup_permille,330
mls_slice_eco,bench_dup_heavy_feedback_permille,521
mls_slice_eco,bench_dup_heavy_link_permille,649
mls_slice_eco,bench_heavy_from_ns,4244
mls_slice_eco,bench_heavy_to_ns,15363
mls_slice_eco,bench_latency_cycles,11
mls_slice_eco,bench_throughput_permille,997
mls_slice_eco,cell_area_um2,3384.11
mls_slice_eco,core_area_um2,7338.52
mls_slice_eco,die_area_um2,7407.11
mls_slice_eco,dup_heavy_accept_share,0.650083
mls_slice_eco,excepted_endpoints,0
mls_slice_eco,exceptions,9
mls_slice_eco,hold_slack_ns,0.007567
mls_slice_eco,period_ns,1.111
mls_slice_eco,power_mw,16.2615
mls_slice_eco,setup_slack_ns,0.05102
mls_slice_eco,synth_cells,14565
mls_slice_eco,timed_endpoints,42191
mls_slice_eco,wire_length_um,139013
