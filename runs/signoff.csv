name,figure,value
vgc,bench_close_cycles,3374
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,9101.65
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,405
vgc,exceptions,15
vgc,hold_slack_ns,0.007313
vgc,max_delays_ns,1.742
vgc,period_ns,0.909
vgc,power_mw,76.776
vgc,setup_slack_ns,0.111353
vgc,synth_cells,45749
vgc,timed_endpoints,72691
vgc,wire_length_um,578507
