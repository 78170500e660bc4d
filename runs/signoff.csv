name,figure,value
vgc,bench_close_cycles,3374
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,9373.48
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,403
vgc,exceptions,15
vgc,hold_slack_ns,0.005768
vgc,max_delays_ns,1.742
vgc,period_ns,0.909
vgc,power_mw,48.0104
vgc,setup_slack_ns,0.107749
vgc,synth_cells,44075
vgc,timed_endpoints,73163
vgc,wire_length_um,657127
vgc_1200,bench_close_cycles,3374
vgc_1200,bench_estimate_cycles,126070
vgc_1200,bench_latency_cycles,7
vgc_1200,bench_stall_cycles,0
vgc_1200,cell_area_um2,9373.48
vgc_1200,core_area_um2,46957.9
vgc_1200,die_area_um2,47925.2
vgc_1200,excepted_endpoints,403
vgc_1200,exceptions,15
vgc_1200,hold_slack_ns,0.005768
vgc_1200,max_delays_ns,0.833
vgc_1200,period_ns,0.833
vgc_1200,power_mw,49.0772
vgc_1200,setup_slack_ns,0.031749
vgc_1200,synth_cells,44075
vgc_1200,timed_endpoints,73163
vgc_1200,wire_length_um,657127
vgc_4k,bench_close_cycles,1694
vgc_4k,bench_estimate_cycles,35830
vgc_4k,bench_latency_cycles,7
vgc_4k,bench_stall_cycles,0
vgc_4k,cell_area_um2,8970.29
vgc_4k,core_area_um2,35091.1
vgc_4k,die_area_um2,35928
vgc_4k,die_aspect,1.6
vgc_4k,excepted_endpoints,403
vgc_4k,exceptions,15
vgc_4k,hold_slack_ns,0.010043
vgc_4k,max_delays_ns,1.742
vgc_4k,period_ns,0.909
vgc_4k,power_mw,50.5211
vgc_4k,setup_slack_ns,0.118392
vgc_4k,synth_cells,43796
vgc_4k,timed_endpoints,73460
vgc_4k,wire_length_um,475272
vgc_4k_1200,bench_close_cycles,1694
vgc_4k_1200,bench_estimate_cycles,35830
vgc_4k_1200,bench_latency_cycles,7
vgc_4k_1200,bench_stall_cycles,0
vgc_4k_1200,cell_area_um2,8970.29
vgc_4k_1200,core_area_um2,35091.1
vgc_4k_1200,die_area_um2,35928
vgc_4k_1200,die_aspect,1.6
vgc_4k_1200,excepted_endpoints,403
vgc_4k_1200,exceptions,15
vgc_4k_1200,hold_slack_ns,0.010043
vgc_4k_1200,max_delays_ns,0.833
vgc_4k_1200,period_ns,0.833
vgc_4k_1200,power_mw,51.5114
vgc_4k_1200,setup_slack_ns,0.042392
vgc_4k_1200,synth_cells,43796
vgc_4k_1200,timed_endpoints,73460
vgc_4k_1200,wire_length_um,475272
vgc_compact,bench_close_cycles,3374
vgc_compact,bench_estimate_cycles,126070
vgc_compact,bench_latency_cycles,7
vgc_compact,bench_stall_cycles,0
vgc_compact,cell_area_um2,9356.32
vgc_compact,core_area_um2,42011
vgc_compact,die_area_um2,42915.8
vgc_compact,excepted_endpoints,403
vgc_compact,exceptions,15
vgc_compact,hold_slack_ns,0.010087
vgc_compact,max_delays_ns,1.742
vgc_compact,period_ns,0.909
vgc_compact,power_mw,47.9331
vgc_compact,setup_slack_ns,0.08958
vgc_compact,synth_cells,44075
vgc_compact,timed_endpoints,73163
vgc_compact,wire_length_um,708637
vgc_compact_1200,bench_close_cycles,3374
vgc_compact_1200,bench_estimate_cycles,126070
vgc_compact_1200,bench_latency_cycles,7
vgc_compact_1200,bench_stall_cycles,0
vgc_compact_1200,cell_area_um2,9356.32
vgc_compact_1200,core_area_um2,42011
vgc_compact_1200,die_area_um2,42915.8
vgc_compact_1200,excepted_endpoints,403
vgc_compact_1200,exceptions,15
vgc_compact_1200,hold_slack_ns,0.010087
vgc_compact_1200,max_delays_ns,0.833
vgc_compact_1200,period_ns,0.833
vgc_compact_1200,power_mw,48.9953
vgc_compact_1200,setup_slack_ns,0.01358
vgc_compact_1200,synth_cells,44075
vgc_compact_1200,timed_endpoints,73163
vgc_compact_1200,wire_length_um,708637
