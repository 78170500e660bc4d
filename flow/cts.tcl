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

# memory clock pins off the tree; the builder would give them a tree of their
# own, clocked well before the registers that feed them
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
    [$inst findITerm clk] disconnect
  }
}

# tree of LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr root_only

# spare flops are kept from every later repair once the tree has its sinks;
# the tree builder itself stops on a flop that may not be touched
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# leaf buffers of a tree: the buffers that drive register clock pins
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          set drives_flops 1
          break
        }
      }
      if {$drives_flops} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

# memory clock pins back on the register tree: each gets a buffer of its own
# beside its pin, fed from the net that feeds the nearest leaf buffer, so the
# memory is clocked with the registers around it
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set leaves [leaf_buffers [[$block findBTerm core_clk] getNet]]
set memory_report [open $reports/cts_memory_clocks.txt w]
foreach inst $memories {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] ${name}_clock_buffer]
  set memory_net [odb::dbNet_create $block ${name}_clock]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts $memory_report [format "%-45s fed beside %s, %.1f um away" $name [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
close $memory_report
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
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
repair_timing -setup -setup_margin $setup_margin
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
