name,figure,value
vgc,bench_close_cycles,3374
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,9225.92
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,393
vgc,exceptions,15
vgc,hold_slack_ns,0.009498
vgc,max_delays_ns,1.742
vgc,period_ns,0.909
vgc,power_mw,47.6606
vgc,setup_slack_ns,0.106743
vgc,synth_cells,44291
vgc,timed_endpoints,73159
vgc,wire_length_um,600682
vgc_1200,bench_close_cycles,3374
vgc_1200,bench_estimate_cycles,126070
vgc_1200,bench_latency_cycles,7
vgc_1200,bench_stall_cycles,0
vgc_1200,cell_area_um2,9225.92
vgc_1200,core_area_um2,46957.9
vgc_1200,die_area_um2,47925.2
vgc_1200,excepted_endpoints,393
vgc_1200,exceptions,15
vgc_1200,hold_slack_ns,0.009498
vgc_1200,max_delays_ns,0.833
vgc_1200,period_ns,0.833
vgc_1200,power_mw,48.7002
vgc_1200,setup_slack_ns,0.030743
vgc_1200,synth_cells,44291
vgc_1200,timed_endpoints,73159
vgc_1200,wire_length_um,600682
vgc_4k,bench_close_cycles,1694
vgc_4k,bench_estimate_cycles,35830
vgc_4k,bench_latency_cycles,7
vgc_4k,bench_stall_cycles,0
vgc_4k,cell_area_um2,8902.15
vgc_4k,core_area_um2,35091.1
vgc_4k,die_area_um2,35928
vgc_4k,die_aspect,1.6
vgc_4k,excepted_endpoints,393
vgc_4k,exceptions,15
vgc_4k,hold_slack_ns,0.009738
vgc_4k,max_delays_ns,1.742
vgc_4k,period_ns,0.909
vgc_4k,power_mw,50.7824
vgc_4k,setup_slack_ns,0.10866
vgc_4k,synth_cells,43832
vgc_4k,timed_endpoints,73450
vgc_4k,wire_length_um,465658
vgc_4k_1200,bench_close_cycles,1694
vgc_4k_1200,bench_estimate_cycles,35830
vgc_4k_1200,bench_latency_cycles,7
vgc_4k_1200,bench_stall_cycles,0
vgc_4k_1200,cell_area_um2,8902.15
vgc_4k_1200,core_area_um2,35091.1
vgc_4k_1200,die_area_um2,35928
vgc_4k_1200,die_aspect,1.6
vgc_4k_1200,excepted_endpoints,393
vgc_4k_1200,exceptions,15
vgc_4k_1200,hold_slack_ns,0.009738
vgc_4k_1200,max_delays_ns,0.833
vgc_4k_1200,period_ns,0.833
vgc_4k_1200,power_mw,51.7996
vgc_4k_1200,setup_slack_ns,0.03266
vgc_4k_1200,synth_cells,43832
vgc_4k_1200,timed_endpoints,73450
vgc_4k_1200,wire_length_um,465658
vgc_compact,bench_close_cycles,3374
vgc_compact,bench_estimate_cycles,126070
vgc_compact,bench_latency_cycles,7
vgc_compact,bench_stall_cycles,0
vgc_compact,cell_area_um2,9272.17
vgc_compact,core_area_um2,42011
vgc_compact,die_area_um2,42915.8
vgc_compact,excepted_endpoints,393
vgc_compact,exceptions,15
vgc_compact,hold_slack_ns,0.00861
vgc_compact,max_delays_ns,1.742
vgc_compact,period_ns,0.909
vgc_compact,power_mw,47.6428
vgc_compact,setup_slack_ns,0.092868
vgc_compact,synth_cells,44291
vgc_compact,timed_endpoints,73159
vgc_compact,wire_length_um,655831
vgc_compact_1200,bench_close_cycles,3374
vgc_compact_1200,bench_estimate_cycles,126070
vgc_compact_1200,bench_latency_cycles,7
vgc_compact_1200,bench_stall_cycles,0
vgc_compact_1200,cell_area_um2,9272.17
vgc_compact_1200,core_area_um2,42011
vgc_compact_1200,die_area_um2,42915.8
vgc_compact_1200,excepted_endpoints,393
vgc_compact_1200,exceptions,15
vgc_compact_1200,hold_slack_ns,0.00861
vgc_compact_1200,max_delays_ns,0.833
vgc_compact_1200,period_ns,0.833
vgc_compact_1200,power_mw,48.6786
vgc_compact_1200,setup_slack_ns,0.016868
vgc_compact_1200,synth_cells,44291
vgc_compact_1200,timed_endpoints,73159
vgc_compact_1200,wire_length_um,655831
