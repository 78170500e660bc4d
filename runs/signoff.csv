name,figure,value
vgc,bench_close_cycles,3374
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,9195.62
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,405
vgc,exceptions,15
vgc,hold_slack_ns,0.010061
vgc,max_delays_ns,1.742
vgc,period_ns,0.909
vgc,power_mw,47.8314
vgc,setup_slack_ns,0.111581
vgc,synth_cells,44164
vgc,timed_endpoints,73135
vgc,wire_length_um,625341
vgc_1200,bench_close_cycles,3374
vgc_1200,bench_estimate_cycles,126070
vgc_1200,bench_latency_cycles,7
vgc_1200,bench_stall_cycles,0
vgc_1200,cell_area_um2,9195.62
vgc_1200,core_area_um2,46957.9
vgc_1200,die_area_um2,47925.2
vgc_1200,excepted_endpoints,405
vgc_1200,exceptions,15
vgc_1200,hold_slack_ns,0.010061
vgc_1200,max_delays_ns,0.833
vgc_1200,period_ns,0.833
vgc_1200,power_mw,48.887
vgc_1200,setup_slack_ns,0.035581
vgc_1200,synth_cells,44164
vgc_1200,timed_endpoints,73135
vgc_1200,wire_length_um,625341
vgc_4k,bench_close_cycles,1694
vgc_4k,bench_estimate_cycles,35830
vgc_4k,bench_latency_cycles,7
vgc_4k,bench_stall_cycles,0
vgc_4k,cell_area_um2,8982.4
vgc_4k,core_area_um2,35091.1
vgc_4k,die_area_um2,35928
vgc_4k,die_aspect,1.6
vgc_4k,excepted_endpoints,405
vgc_4k,exceptions,15
vgc_4k,hold_slack_ns,0.007871
vgc_4k,max_delays_ns,1.742
vgc_4k,period_ns,0.909
vgc_4k,power_mw,50.6601
vgc_4k,setup_slack_ns,0.10566
vgc_4k,synth_cells,43752
vgc_4k,timed_endpoints,73408
vgc_4k,wire_length_um,482146
vgc_4k_1200,bench_close_cycles,1694
vgc_4k_1200,bench_estimate_cycles,35830
vgc_4k_1200,bench_latency_cycles,7
vgc_4k_1200,bench_stall_cycles,0
vgc_4k_1200,cell_area_um2,8982.4
vgc_4k_1200,core_area_um2,35091.1
vgc_4k_1200,die_area_um2,35928
vgc_4k_1200,die_aspect,1.6
vgc_4k_1200,excepted_endpoints,405
vgc_4k_1200,exceptions,15
vgc_4k_1200,hold_slack_ns,0.007871
vgc_4k_1200,max_delays_ns,0.833
vgc_4k_1200,period_ns,0.833
vgc_4k_1200,power_mw,51.6652
vgc_4k_1200,setup_slack_ns,0.02966
vgc_4k_1200,synth_cells,43752
vgc_4k_1200,timed_endpoints,73408
vgc_4k_1200,wire_length_um,482146
vgc_compact,bench_close_cycles,3374
vgc_compact,bench_estimate_cycles,126070
vgc_compact,bench_latency_cycles,7
vgc_compact,bench_stall_cycles,0
vgc_compact,cell_area_um2,9209.57
vgc_compact,core_area_um2,42011
vgc_compact,die_area_um2,42915.8
vgc_compact,excepted_endpoints,405
vgc_compact,exceptions,15
vgc_compact,hold_slack_ns,0.010019
vgc_compact,max_delays_ns,1.742
vgc_compact,period_ns,0.909
vgc_compact,power_mw,47.6113
vgc_compact,setup_slack_ns,0.123801
vgc_compact,synth_cells,44164
vgc_compact,timed_endpoints,73111
vgc_compact,wire_length_um,616947
vgc_compact_1200,bench_close_cycles,3374
vgc_compact_1200,bench_estimate_cycles,126070
vgc_compact_1200,bench_latency_cycles,7
vgc_compact_1200,bench_stall_cycles,0
vgc_compact_1200,cell_area_um2,9209.57
vgc_compact_1200,core_area_um2,42011
vgc_compact_1200,die_area_um2,42915.8
vgc_compact_1200,excepted_endpoints,405
vgc_compact_1200,exceptions,15
vgc_compact_1200,hold_slack_ns,0.010019
vgc_compact_1200,max_delays_ns,0.833
vgc_compact_1200,period_ns,0.833
vgc_compact_1200,power_mw,48.643
vgc_compact_1200,setup_slack_ns,0.047801
vgc_compact_1200,synth_cells,44164
vgc_compact_1200,timed_endpoints,73111
vgc_compact_1200,wire_length_um,616947
