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
rdec_eco_rehearsal,bench_loop_latency_cycles,11
rdec_eco_rehearsal,bench_throughput_mbps,217.2
rdec_eco_rehearsal,cell_area_um2,10286.8
rdec_eco_rehearsal,core_area_um2,34128.3
rdec_eco_rehearsal,die_area_um2,35777.6
rdec_eco_rehearsal,die_aspect_ratio,1.5
rdec_eco_rehearsal,excepted_endpoints,12
rdec_eco_rehearsal,exceptions,10
rdec_eco_rehearsal,hold_slack_ns,0.007997
rdec_eco_rehearsal,max_delays_ns,1
rdec_eco_rehearsal,period_ns,1
rdec_eco_rehearsal,power_mw,118.047
rdec_eco_rehearsal,setup_slack_ns,0.044426
rdec_eco_rehearsal,synth_cells,68218
rdec_eco_rehearsal,timed_endpoints,85133
rdec_eco_rehearsal,wire_length_um,474563
