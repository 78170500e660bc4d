source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_db $build/global_place.odb
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ports, then slew, load and fanout; scan_en is held by case analysis in this
# mode but still gets its tree
buffer_ports
repair_design -case_ports
detailed_placement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
file delete $reports/place_timing.txt
foreach report {
  {report_worst_slack -max -digits 1}
  {report_wns -digits 1}
  {report_tns -digits 1}
  {report_design_area}
  {report_checks -corner slow -path_delay max -group_path_count 20 -format end}
  {report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}}
} {
  tee -append -file $reports/place_timing.txt $report
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# congestion by a trial global route, which is not kept
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
