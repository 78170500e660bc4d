name,figure,value
vgc,bench_estimate_cycles,126070
vgc,bench_latency_cycles,7
vgc,bench_stall_cycles,0
vgc,cell_area_um2,9009.03
vgc,core_area_um2,46957.9
vgc,die_area_um2,47925.2
vgc,excepted_endpoints,405
vgc,exceptions,13
vgc,hold_slack_ns,0.006987
vgc,max_delays_ns,0.909
vgc,period_ns,0.909
vgc,power_mw,76.3483
vgc,setup_slack_ns,0.04431
vgc,synth_cells,45008
vgc,timed_endpoints,48351
vgc,wire_length_um,572796
