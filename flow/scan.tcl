source flow/settings.tcl
set build $::env(BUILD_DIR)

read_views
read_db $build/floorplan.odb
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]

proc term_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# every flop becomes its scan twin, with its enable on the scan enable port; the
# database cannot swap masters whose pins differ, so each flop is built anew
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set data [term_net $inst D]
  set clock [term_net $inst CLK]
  set output [term_net $inst QN]
  $inst rename $name.plain
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  connect $scan_flop D $data
  connect $scan_flop CLK $clock
  if {$output ne "NULL"} {
    connect $scan_flop QN $output
  }
  connect $scan_flop SE $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan flops: $swapped"

read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use_cells

# first placement, for the chains' order and the spare cells' sites; it is
# made like the placement that the layout keeps, so that the units stand
# about where they will end
global_placement -timing_driven -density $place_density

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}

proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[x_of $a] - [x_of $b]}]
}

proc by_y {a b} {
  return [expr {[y_of $a] - [y_of $b]}]
}

# register file entries that the first placement left outside the estimator
# band, between the level-0 and the pyramid store strips, are moved to the
# middle of the file before the chains are stitched. Chained to the east
# band's flops, they pulled a fifth of the file east of the strips in the
# placement that the layout keeps, and the read wires that crossed back over
# the strips missed setup and slew after routing
if {[dict exists $floorplan regfile_band] && [dict get $floorplan regfile_band]} {
  set band {}
  foreach pattern {*level0_memory* *pyramid_memory*} {
    set edges {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      }
    }
    if {$edges eq ""} {
      error "no memory matches $pattern"
    }
    lappend band [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]
  }
  set band_left [lindex $band 1]
  set band_right [lindex $band 2]
  set inside {}
  set outside {}
  foreach inst [$block getInsts] {
    if {![string match $spare_regfile_pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set x [x_of $inst]
    if {$x > $band_left && $x < $band_right} {
      lappend inside $inst
    } else {
      lappend outside $inst
    }
  }
  if {[llength $inside] < 100} {
    error "the register file's entries ($spare_regfile_pattern) were not found in the estimator band"
  }
  set middle [expr {[llength $inside] / 2}]
  set middle_x [x_of [lindex [lsort -command by_x $inside] $middle]]
  set middle_y [y_of [lindex [lsort -command by_y $inside] $middle]]
  foreach inst $outside {
    $inst setLocation $middle_x $middle_y
  }
  puts "register file entries moved into the estimator band: [llength $outside] of [expr {[llength $inside] + [llength $outside]}]"
}

# spare cells go in where the first placement shows the units, and their
# flops join the chains below
source flow/spares.tcl

# chains by clock, shared out by flop count
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend flops_of_clock [get_name [lindex $clocks 0]] $inst
}
set total 0
dict for {clock flops} $flops_of_clock {
  incr total [llength $flops]
}
set chains_of_clock [dict create]
set given 0
set largest ""
dict for {clock flops} $flops_of_clock {
  set count [expr {max(1, int(round($scan_chains * [llength $flops] / double($total))))}]
  dict set chains_of_clock $clock $count
  incr given $count
  if {$largest eq "" || [llength $flops] > [llength [dict get $flops_of_clock $largest]]} {
    set largest $clock
  }
}
dict incr chains_of_clock $largest [expr {$scan_chains - $given}]

# a chain never ends on a synchronizer's first stage, and neither begins nor
# ends on a spare flop: repair may not touch a spare's pins, so a scan port
# on one would get no buffer. The nearest other flop is moved to the end.
proc chain_ends {chain} {
  set last [expr {[llength $chain] - 1}]
  while {[string match spare_c* [[lindex $chain end] getName]]
         || [string match $::synchronizer_first_stages [[lindex $chain end] getName]]} {
    set index [incr last -1]
    set flop [lindex $chain $index]
    if {![string match spare_c* [$flop getName]] && ![string match $::synchronizer_first_stages [$flop getName]]} {
      set chain [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  set first 0
  while {[string match spare_c* [[lindex $chain 0] getName]]} {
    set flop [lindex $chain [incr first]]
    if {![string match spare_c* [$flop getName]]} {
      set chain [concat [list $flop] [lreplace $chain $first $first]]
    }
  }
  return $chain
}

# each clock's flops are cut into slices west to east, one a chain; a chain
# climbs the west half of its slice and comes down the east half
set chains {}
dict for {clock flops} $flops_of_clock {
  set count [dict get $chains_of_clock $clock]
  set flops [lsort -command by_x $flops]
  set size [expr {double([llength $flops]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set slice [lrange $flops [expr {int(round($i * $size))}] [expr {int(round(($i + 1) * $size)) - 1}]]
    set half [expr {[llength $slice] / 2}]
    set chain [concat [lsort -command by_y [lrange $slice 0 [expr {$half - 1}]]] \
                      [lsort -decreasing -command by_y [lrange $slice $half end]]]
    lappend chains [chain_ends $chain]
  }
}

# stitch: scan_in[i], the flops, scan_out[i]; the output's tie cell goes once
# nothing else reads it
set index 0
set report [open $build/reports/scan_chains.txt w]
foreach chain [lsort -command {apply {{a b} {expr {[x_of [lindex $a 0]] - [x_of [lindex $b 0]]}}}} $chains] {
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach flop $chain {
    connect $flop SI $previous
    set previous [term_net $flop QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName].scan]
      connect $flop QN $previous
    }
  }
  set out [$block findBTerm scan_out\[$index\]]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  set drivers {}
  set loads 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $report

# the spare flops, now stitched, are kept from every repair like the other
# spares
foreach inst $spare_cells_placed {
  $inst setDoNotTouch 1
}

write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
