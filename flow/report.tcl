source flow/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(REPORT_CORNER)

read_views [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# parasitics from the placement, the global routes or an extracted file
set parasitics $::env(REPORT_PARASITICS)
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $parasitics
  }
}

set file $::env(REPORT_FILE)
file delete $file
foreach clock {core_clk axil_clk} {
  tee -append -file $file [list puts [format "mean arrival %-8s %6.1f ps" $clock [mean_clock_arrival $clock $corner]]]
}
foreach report {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -max -digits 1}
  {report_tns -min -digits 1}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay min -group_path_count 10 -format end}
  {report_checks -path_delay min -fields {slew capacitance fanout}}
  {report_clock_latency -digits 1}
  {report_clock_skew -digits 1}
  {report_clock_skew -hold -digits 1}
} {
  tee -append -file $file $report
}
