source flow/settings.tcl
set build $::env(BUILD_DIR)

read_views
read_db $build/scan.odb
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use_cells

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
