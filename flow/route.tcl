source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_db $build/cts.odb
set_mode func
set ::clock_tree_built 1
read_constraints
add_test_modes
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $repair_dont_use_cells

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $reports/route_global.txt
report_stage_timing $reports/route_global.txt

# repair on the global routes, which are updated where cells changed
global_route -start_incremental
repair_design_with_scan_tree
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
file delete $reports/route_repaired.txt
report_stage_timing $reports/route_repaired.txt

# detailed route, signals up to M7
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer M7 -verbose 1
check_placement

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# timing on extracted wires; the database is written first, since extraction
# drops the router's patches
extract_parasitics
write_spef $build/route.spef
read_spef $build/route.spef
file delete $reports/route_timing.txt
report_stage_timing $reports/route_timing.txt
