source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(MEASURE_STAGE)

# the placed netlist with scan flops and clock gates, with ideal clocks,
# derates and uncertainty as the constraints give; slew, load and fanout are
# repaired as placement repairs them, and setup is not
read_views
read_db $build/$stage.odb
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement
if {$stage eq "global_place"} {
  buffer_ports
  repair_design -case_ports
  detailed_placement
  estimate_parasitics -placement
}

set report_file $reports/measure_$stage.txt
file delete $report_file
tee -append -file $report_file {report_wns -digits 1}
tee -append -file $report_file {report_tns -digits 1}

# the ready input to the enable of the egress output clock gate
set gate_enable [get_pins u_egress.u_output_gate.u_icg/ENA]
tee -append -file $report_file [list report_checks -corner slow -path_delay max \
  -from [get_ports m_axis_tready] -to $gate_enable -fields {slew capacitance fanout} -digits 1]
tee -append -file $report_file [list report_checks -corner slow -path_delay max \
  -from [get_ports m_axis_tready] -digits 1 -format end -group_path_count 20]

# unit of a pin or port: the instance path without the register's own name
proc unit_of {name} {
  regsub {\$.*$} $name {} name
  set parts [split $name .]
  if {[llength $parts] <= 1} {
    return "(top)"
  }
  set unit [lrange $parts 0 end-1]
  regsub -all {\[[0-9]+\]} [join $unit .] {[*]} unit
  return $unit
}

# class of a path from the kinds of its two ends
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    return memory
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return register
}

set ends [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set groups [dict create]
set worst [dict create]
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set key [list [unit_of $end_name] "[end_kind $start] to [end_kind $end]" [unit_of $start_name]]
  dict incr groups $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack "$start_name -> $end_name"]
  }
}

set report [open $report_file a]
puts $report "\nfailing endpoints at the slow corner by end unit, class and start unit"
puts $report [format "%8s %6s  %-40s %-22s %s" slack ends "end unit" class "start unit"]
set rows {}
dict for {key count} $groups {
  lappend rows [list [lindex [dict get $worst $key] 0] $count {*}$key [lindex [dict get $worst $key] 1]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack count end_unit class start_unit path
  puts $report [format "%8.1f %6d  %-40s %-22s %s" $slack $count $end_unit $class $start_unit]
  puts $report [format "%16s worst %s" "" $path]
}
puts $report "\n[llength $ends] failing endpoints"
close $report
