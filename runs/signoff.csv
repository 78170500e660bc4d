name,figure,value
vgc,bench_close_cycles,3374
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,8990.86
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,405
vgc,exceptions,15
vgc,hold_slack_ns,0.009794
vgc,max_delays_ns,0.909
vgc,period_ns,0.909
vgc,power_mw,76.5694
vgc,setup_slack_ns,0.036631
vgc,synth_cells,44840
vgc,timed_endpoints,72685
vgc,wire_length_um,580088
vgc_bypass,bench_close_cycles,3374
vgc_bypass,bench_estimate_cycles,126070
vgc_bypass,bench_latency_cycles,7
vgc_bypass,bench_stall_cycles,0
vgc_bypass,cell_area_um2,8996.33
vgc_bypass,core_area_um2,46957.9
vgc_bypass,die_area_um2,47925.2
vgc_bypass,excepted_endpoints,405
vgc_bypass,exceptions,15
vgc_bypass,hold_slack_ns,0.009788
vgc_bypass,max_delays_ns,0.909
vgc_bypass,period_ns,0.909
vgc_bypass,power_mw,76.5718
vgc_bypass,setup_slack_ns,0.036585
vgc_bypass,synth_cells,44701
vgc_bypass,timed_endpoints,72691
vgc_bypass,wire_length_um,581010
