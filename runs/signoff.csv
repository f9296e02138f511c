name,figure,value
llr_cluster,bench_cycles,4158
llr_cluster,bench_fwd_latency_cycles,10
llr_cluster,bench_nak_latency_cycles,8
llr_cluster,bench_port_rate_gbps,126
llr_cluster,cell_area_um2,10028.1
llr_cluster,core_area_um2,266939
llr_cluster,die_area_um2,267471
llr_cluster,excepted_endpoints,0
llr_cluster,exceptions,2
llr_cluster,hold_slack_ns,-0.007879
llr_cluster,period_ns,0.889
llr_cluster,power_mw,423.658
llr_cluster,setup_slack_ns,-0.031727
llr_cluster,synth_cells,29259
llr_cluster,timed_endpoints,53800
llr_cluster,wire_length_um,1.65999e+06
llr_slice,bench_cycles,4160
llr_slice,bench_fwd_latency_cycles,10
llr_slice,bench_nak_latency_cycles,8
llr_slice,bench_port_rate_gbps,126
llr_slice,cell_area_um2,8892.14
llr_slice,core_area_um2,24989
llr_slice,die_area_um2,25231.6
llr_slice,excepted_endpoints,0
llr_slice,exceptions,2
llr_slice,hold_slack_ns,0.002017
llr_slice,period_ns,0.889
llr_slice,power_mw,46.7023
llr_slice,setup_slack_ns,-0.027055
llr_slice,synth_cells,39911
llr_slice,timed_endpoints,44068
llr_slice,wire_length_um,501699
