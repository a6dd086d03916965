name,figure,value
rdec,bench_loop_latency_cycles,11
rdec,bench_throughput_mbps,217.2
rdec,cell_area_um2,10320.9
rdec,core_area_um2,34128.3
rdec,die_area_um2,35777.6
rdec,die_aspect_ratio,1.5
rdec,excepted_endpoints,12
rdec,exceptions,12
rdec,hold_slack_ns,0.008286
rdec,max_delays_ns,1
rdec,period_ns,1
rdec,power_mw,118.184
rdec,setup_slack_ns,0.12176
rdec,synth_cells,68401
rdec,timed_endpoints,85139
rdec,wire_length_um,474557
rdec_1g1,bench_loop_latency_cycles,11
rdec_1g1,bench_throughput_mbps,238.7
rdec_1g1,cell_area_um2,10320.9
rdec_1g1,core_area_um2,34128.3
rdec_1g1,die_area_um2,35777.6
rdec_1g1,die_aspect_ratio,1.5
rdec_1g1,excepted_endpoints,12
rdec_1g1,exceptions,12
rdec_1g1,hold_slack_ns,0.008286
rdec_1g1,max_delays_ns,0.909
rdec_1g1,period_ns,0.909
rdec_1g1,power_mw,126.203
rdec_1g1,setup_slack_ns,0.030761
rdec_1g1,synth_cells,68401
rdec_1g1,timed_endpoints,85139
rdec_1g1,wire_length_um,474557
