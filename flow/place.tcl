source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_db $build/global_place.odb
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement

# ports, then slew, load and fanout; scan_en is held by case analysis in this
# mode but still gets its tree
buffer_ports
repair_design -case_ports
detailed_placement

# setup at the slow corner
estimate_parasitics -placement
repair_setup 0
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

# cells by kind and flavour; SLVT may take at most 35% of the cells
set count [dict create cells 0 area 0.0 scan_flops 0 clock_gates 0 L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  dict incr count cells
  dict set count area [expr {[dict get $count area] + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match SDF* [$master getName]]} {
    dict incr count scan_flops
  }
  if {[string match ICG* [$master getName]]} {
    dict incr count clock_gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  }
}
set report [open $reports/place_cells.txt w]
puts $report [format "cells        %7d, %.1f um2" [dict get $count cells] [dict get $count area]]
puts $report [format "scan flops   %7d" [dict get $count scan_flops]]
puts $report [format "clock gates  %7d" [dict get $count clock_gates]]
foreach flavour {L R SL} {
  puts $report [format "%-12s %7d  %5.1f %%" $flavour [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / [dict get $count cells]}]]
}
close $report
if {[dict get $count SL] > 0.35 * [dict get $count cells]} {
  error "SLVT cells are [dict get $count SL] of [dict get $count cells], over 35%"
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# congestion by a trial global route, which is not kept
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
