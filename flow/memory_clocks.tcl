source flow/settings.tcl
set corner $::env(MEMORY_CLOCK_CORNER)
set file $::env(MEMORY_CLOCK_REPORT)

# one corner in this session, so no arrival mixes corners
read_views [list $corner]
read_db $::env(MEMORY_CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set parasitics $::env(MEMORY_CLOCK_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "[get_full_name $pin] has no $property ($value)"
  }
  return $value
}

# each memory with its clock gate, and the registers that drive its inputs or
# capture its outputs
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [get_cells [$inst getName]]
  }
}
if {[llength $memories] != $memory_count} {
  error "expected $memory_count memories, found [llength $memories]"
}

proc memory_pins {memory direction} {
  set pins {}
  foreach pin [get_pins -of_objects $memory -filter "direction == $direction"] {
    if {[get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc memory_registers {memory} {
  set clock_pins {}
  foreach pin [get_fanin -to [memory_pins $memory input] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  foreach pin [get_fanout -from [memory_pins $memory output] -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend clock_pins $clock_pin
      }
    }
  }
  return $clock_pins
}

proc memory_gate {memory} {
  set clock [get_pins "[get_full_name $memory]/clk"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock]] {
    if {[get_property $pin direction] eq "output"} {
      return [get_cells -of_objects $pin]
    }
  }
  error "no driver on the clock pin of [get_full_name $memory]"
}

# slacks with the constraints' derates: the gate's enable (setup at the slow
# corner, hold elsewhere too) and hold into the memory's inputs
set rows {}
foreach memory $memories {
  set gate [memory_gate $memory]
  set enable [get_pins -quiet "[get_full_name $gate]/ENA"]
  set hold 1e9
  set hold_pin ""
  foreach pin [memory_pins $memory input] {
    set slack [pin_value $pin slack_min]
    if {$slack < $hold} {
      set hold $slack
      set hold_pin [get_property $pin name]
    }
  }
  # a memory clocked through a buffer has no enable to time
  set setup -
  set enable_hold -
  if {$enable ne ""} {
    set setup [format %.1f [pin_value $enable slack_max]]
    set enable_hold [format %.1f [pin_value $enable slack_min]]
    lappend enables $enable
  }
  dict set rows $memory [list [get_full_name $gate] $setup $enable_hold $hold $hold_pin]
}
if {[info exists enables]} {
  tee -file $file.paths [list report_checks -to $enables -path_delay max -group_path_count $memory_count \
    -endpoint_path_count 1 -fields {slew capacitance fanout}]
}

# arrival and slew at the memory clock pins against their registers, with the
# derates taken off, as the insertion limit is on the tree as built
unset_timing_derate
set out [open $file w]
puts $out "corner $corner, [file tail $::env(MEMORY_CLOCK_DB)], parasitics $parasitics"
puts $out "times in ps; enable slack with the constraints' derates, arrivals and slews without"
puts $out [format "%-38s %8s %8s %8s %-10s %8s %8s %8s %8s %8s %6s" \
  memory "ena set" "ena hold" "in hold" "hold pin" "gate clk" "memory" "reg mean" "reg min" "reg max" "slew"]
foreach memory $memories {
  lassign [dict get $rows $memory] gate setup enable_hold hold hold_pin
  set clock [get_pins "[get_full_name $memory]/clk"]
  set arrival [pin_value $clock arrival_max_rise]
  set gate_clock [get_pins -quiet $gate/CLK]
  if {$gate_clock eq ""} {
    set gate_clock [get_pins $gate/A]
  }
  set gate_arrival [pin_value $gate_clock arrival_max_rise]
  set arrivals [lsort -real [lmap pin [memory_registers $memory] {pin_value $pin arrival_max_rise}]]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set slew [pin_value $clock slew_max_rise]
  puts $out [format "%-38s %8s %8s %8.1f %-10s %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f" \
    [get_full_name $memory] $setup $enable_hold $hold $hold_pin $gate_arrival $arrival $mean \
    [lindex $arrivals 0] [lindex $arrivals end] $slew]
}
close $out
puts [read [open $file]]
