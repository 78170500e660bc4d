source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_db $build/place.odb
set_mode func
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $repair_dont_use_cells

# clock wires are estimated on M5, whose resistance is far below the
# platform's figure for all wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# memory clock gates off the tree, so that the builder gives them no branch
# of their own; each is put back on the register tree below. The gates and
# the spare flops may not be touched, so that mark is lifted around each edit.
set memory_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  dict set memory_gates $inst $gate
  $gate setDoNotTouch 0
  [$gate findITerm CLK] disconnect
  $gate setDoNotTouch 1
}

# tree of LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
# the builder stops on a flop that may not be touched, so the spare flops are
# freed for it alone and kept again right after
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_c*_flop* [$inst getName]]} {
    lappend spare_flops $inst
  }
}
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr root_only
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# port budgets follow the tree, so the constraints are read again, with
# the clocks propagated
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# buffers of the ungated tree of a clock
proc tree_buffers {root} {
  set buffers {}
  set pending [list $root]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# clock pins of the registers that drive a memory's inputs or capture its
# outputs
proc memory_registers {memory} {
  set cell [get_cells [$memory getName]]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend clock_pins $clock_pin
      }
    }
  }
  return $clock_pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc distance_um {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / 1000.0}]
}

proc feed_gate {gate buffer} {
  $gate setDoNotTouch 0
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [[$buffer findITerm A] getNet]
  $gate setDoNotTouch 1
}

# memory clock gates back on the register tree. The macro pin should arrive
# with the registers that talk to the memory, so the gate's clock pin must
# arrive earlier by the gate's own delay. Each gate is first fed beside the
# nearest tree buffer, which gives that delay at the slow corner. The tree
# buffers within reach are then ranked by how near their input's arrival,
# plus the gate's delay and the wire to the gate, comes to the registers'
# mean, and the best three are tried in turn on the estimated wires; the gate
# keeps the feed whose memory pin lands nearest the mean, a far feed costing
# a little for its wire. A second round ranks again from the delays at the
# best feed so far. A feed loads the tree under the other gates too, so
# every gate is chosen again in a second pass.
set memory_feed_reach 80.0
set memory_feed_cost_per_um 0.1
set memory_feed_tries 3
set buffers [tree_buffers [[$block findBTerm core_clk] getNet]]
dict for {memory gate} $memory_gates {
  set nearest ""
  foreach buffer $buffers {
    if {$nearest eq "" || [distance_um $buffer $gate] < [distance_um $nearest $gate]} {
      set nearest $buffer
    }
  }
  feed_gate $gate $nearest
  dict set feeds $memory $nearest
  dict set registers $memory [memory_registers $memory]
}
estimate_parasitics -placement

proc feed_cost {memory gate buffer} {
  set skew [expr {[pin_arrival $memory clk] - [mean_arrival [dict get $::registers $memory]]}]
  return [expr {abs($skew) + $::memory_feed_cost_per_um * [distance_um $buffer $gate]}]
}

foreach pass {1 2} {
  dict for {memory gate} $memory_gates {
    set best [dict get $feeds $memory]
    set best_cost [feed_cost $memory $gate $best]
    set tried [list $best]
    foreach round {1 2} {
      set gate_delay [expr {[pin_arrival $memory clk] - [pin_arrival $gate CLK]}]
      set wire_delay [expr {[pin_arrival $gate CLK] - [pin_arrival $best A]}]
      set target [mean_arrival [dict get $registers $memory]]
      set ranked {}
      foreach buffer $buffers {
        set distance [distance_um $buffer $gate]
        if {$distance <= $memory_feed_reach && $buffer ni $tried} {
          set error [expr {abs([pin_arrival $buffer A] + $wire_delay + $gate_delay - $target)}]
          lappend ranked [list [expr {$error + $memory_feed_cost_per_um * $distance}] $buffer]
        }
      }
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$memory_feed_tries - 1}]] {
        set buffer [lindex $entry 1]
        lappend tried $buffer
        feed_gate $gate $buffer
        estimate_parasitics -placement
        set cost [feed_cost $memory $gate $buffer]
        puts [format "memory clock feed of %s beside %s: cost %.1f ps, best so far %.1f ps" \
          [$memory getName] [$buffer getName] $cost $best_cost]
        if {$cost < $best_cost} {
          set best $buffer
          set best_cost $cost
        }
      }
      feed_gate $gate $best
      estimate_parasitics -placement
    }
    dict set feeds $memory $best
  }
}

set memory_report [open $reports/cts_memory_clocks.txt w]
puts $memory_report "memory clock pins against the registers that talk to each memory, slow corner, ps"
puts $memory_report [format "%-40s %-28s %6s %6s %8s %8s %8s %8s %6s" memory "fed beside" um gate registers "reg min" "reg max" memory skew]
dict for {memory gate} $memory_gates {
  set fed [dict get $feeds $memory]
  set pins [dict get $registers $memory]
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set target [mean_arrival $pins]
  set arrival [pin_arrival $memory clk]
  puts $memory_report [format "%-40s %-28s %6.1f %6.1f %8.1f %8.1f %8.1f %8.1f %+6.1f" \
    [string map {\\ ""} [$memory getName]] [$fed getName] [distance_um $fed $gate] \
    [expr {$arrival - [pin_arrival $gate CLK]}] $target [lindex $arrivals 0] [lindex $arrivals end] \
    $arrival [expr {$arrival - $target}]]
}
close $memory_report

# port budgets again, with the gates' loads on the tree
read_constraints
estimate_parasitics -placement

# the axi4-lite tree is short, as its registers stand by the clock pins; a
# chain of buffers at its root brings it to the mean arrival of core_clk at
# the slow corner, since paths between the clocks get one core period
set clock_delay_buffer BUFx2_ASAP7_75t_L
set axil_root [[$block findBTerm axil_clk] getNet]
lassign [[lindex [$axil_root getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set core_arrival [mean_clock_arrival core_clk slow]
set axil_arrival [mean_clock_arrival axil_clk slow]
set delay_step 0.0
set delay_buffers 0
while {$core_arrival - $axil_arrival > $delay_step / 2 && $delay_buffers < 40} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$axil_root getName]] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0 - 3.0}]] \
    -buffer_name axil_clk_delay -net_name axil_clk_delay
  incr delay_buffers
  estimate_parasitics -placement
  set later [mean_clock_arrival axil_clk slow]
  set delay_step [expr {$later - $axil_arrival}]
  set axil_arrival $later
}
puts [format "axil_clk delay chain: %d buffers, mean arrivals at slow core_clk %.1f ps, axil_clk %.1f ps" \
  $delay_buffers $core_arrival $axil_arrival]
detailed_placement
read_constraints
estimate_parasitics -placement

# slew and load, setup, then hold, in both modes at both corners
add_test_modes
estimate_parasitics -placement
tee -file $reports/cts_before_repair.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/cts_before_repair.txt {report_worst_slack -min -digits 1}
repair_design_with_scan_tree
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set clock_report [open $reports/cts_clock.txt w]
foreach corner {slow fast} {
  foreach clock {core_clk axil_clk} {
    puts $clock_report [format "mean arrival %-8s %-4s %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $clock_report
file delete $reports/cts_timing.txt
report_stage_timing $reports/cts_timing.txt

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
