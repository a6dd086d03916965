name,figure,value
rdec,bench_loop_latency_cycles,11
rdec,bench_throughput_mbps,217.2
rdec,cell_area_um2,10286.8
rdec,core_area_um2,34128.3
rdec,die_area_um2,35777.6
rdec,die_aspect_ratio,1.5
rdec,excepted_endpoints,12
rdec,exceptions,10
rdec,hold_slack_ns,0.008002
rdec,max_delays_ns,1
rdec,period_ns,1
rdec,power_mw,118.047
rdec,setup_slack_ns,0.044434
rdec,synth_cells,68247
rdec,timed_endpoints,85133
rdec,wire_length_um,474652
