source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_db $build/route.odb
set_mode func
set ::clock_tree_built 1
read_constraints
add_test_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $repair_dont_use_cells

# routed wires, extracted
extract_parasitics
write_spef $build/eco_routed.spef
read_spef $build/eco_routed.spef
file delete $reports/eco_before.txt
report_stage_timing $reports/eco_before.txt

# slew and load, then hold and setup, on the extracted wires; the router's
# extraction came within a few ps of sign-off's, so a small hold margin
# serves. Setup keeps the stages' margin, since repair to zero left a
# layout's lanes at +0.9 ps
set eco_hold_margin 5
global_route -start_incremental
repair_design_with_scan_tree
repair_timing -hold -hold_margin $eco_hold_margin
repair_setup $setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer M7 -verbose 1
check_placement

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

extract_parasitics
write_spef $build/eco.spef
read_spef $build/eco.spef
file delete $reports/eco_timing.txt
report_stage_timing $reports/eco_timing.txt
