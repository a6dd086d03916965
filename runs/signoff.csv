name,figure,value
rdec,bench_loop_latency_cycles,11
rdec,bench_throughput_mbps,217.2
rdec,cell_area_um2,11099.5
rdec,core_area_um2,34128.3
rdec,die_area_um2,35777.6
rdec,die_aspect_ratio,1.5
rdec,excepted_endpoints,12
rdec,exceptions,12
rdec,hold_slack_ns,0.008965
rdec,max_delays_ns,1
rdec,period_ns,1
rdec,power_mw,120.151
rdec,setup_slack_ns,0.145232
rdec,synth_cells,67677
rdec,timed_endpoints,85376
rdec,wire_length_um,495100
rdec_1g1,bench_loop_latency_cycles,11
rdec_1g1,bench_throughput_mbps,238.7
rdec_1g1,cell_area_um2,11099.5
rdec_1g1,core_area_um2,34128.3
rdec_1g1,die_area_um2,35777.6
rdec_1g1,die_aspect_ratio,1.5
rdec_1g1,excepted_endpoints,12
rdec_1g1,exceptions,12
rdec_1g1,hold_slack_ns,0.008965
rdec_1g1,max_delays_ns,0.909
rdec_1g1,period_ns,0.909
rdec_1g1,power_mw,128.363
rdec_1g1,setup_slack_ns,0.054232
rdec_1g1,synth_cells,67677
rdec_1g1,timed_endpoints,85376
rdec_1g1,wire_length_um,495100
