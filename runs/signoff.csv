name,figure,value
vgc,bench_close_cycles,3374
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,9136.67
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,405
vgc,exceptions,15
vgc,hold_slack_ns,0.007585
vgc,max_delays_ns,1.742
vgc,period_ns,0.909
vgc,power_mw,76.6108
vgc,setup_slack_ns,0.112009
vgc,synth_cells,45749
vgc,timed_endpoints,73057
vgc,wire_length_um,601651
vgc_1200,bench_close_cycles,3374
vgc_1200,bench_estimate_cycles,126070
vgc_1200,bench_latency_cycles,7
vgc_1200,bench_stall_cycles,0
vgc_1200,cell_area_um2,9136.67
vgc_1200,core_area_um2,46957.9
vgc_1200,die_area_um2,47925.2
vgc_1200,excepted_endpoints,405
vgc_1200,exceptions,15
vgc_1200,hold_slack_ns,0.007585
vgc_1200,max_delays_ns,0.833
vgc_1200,period_ns,0.833
vgc_1200,power_mw,80.2922
vgc_1200,setup_slack_ns,0.036009
vgc_1200,synth_cells,45749
vgc_1200,timed_endpoints,73057
vgc_1200,wire_length_um,601651
vgc_hold,bench_close_cycles,3374
vgc_hold,bench_estimate_cycles,126070
vgc_hold,bench_latency_cycles,7
vgc_hold,bench_stall_cycles,0
vgc_hold,cell_area_um2,9136.67
vgc_hold,core_area_um2,46957.9
vgc_hold,die_area_um2,47925.2
vgc_hold,excepted_endpoints,405
vgc_hold,exceptions,15
vgc_hold,hold_slack_ns,0.008588
vgc_hold,max_delays_ns,1.742
vgc_hold,period_ns,0.909
vgc_hold,power_mw,76.6112
vgc_hold,setup_slack_ns,0.11201
vgc_hold,synth_cells,45388
vgc_hold,timed_endpoints,73063
vgc_hold,wire_length_um,602090
vgc_hold_1200,bench_close_cycles,3374
vgc_hold_1200,bench_estimate_cycles,126070
vgc_hold_1200,bench_latency_cycles,7
vgc_hold_1200,bench_stall_cycles,0
vgc_hold_1200,cell_area_um2,9136.67
vgc_hold_1200,core_area_um2,46957.9
vgc_hold_1200,die_area_um2,47925.2
vgc_hold_1200,excepted_endpoints,405
vgc_hold_1200,exceptions,15
vgc_hold_1200,hold_slack_ns,0.008588
vgc_hold_1200,max_delays_ns,0.833
vgc_hold_1200,period_ns,0.833
vgc_hold_1200,power_mw,80.2927
vgc_hold_1200,setup_slack_ns,0.03601
vgc_hold_1200,synth_cells,45388
vgc_hold_1200,timed_endpoints,73063
vgc_hold_1200,wire_length_um,602090
