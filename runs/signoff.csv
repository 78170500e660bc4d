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
