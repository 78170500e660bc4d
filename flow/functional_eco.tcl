source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set prefix $::env(ECO_PREFIX)

read_views
read_db $::env(ECO_START_DB)
set_mode func
set ::clock_tree_built 1
read_constraints
add_test_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $repair_dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

# the release's own cells and nets, which no repair may size, remove or buffer
set release_names [dict create]
foreach inst [$block getInsts] {
  dict set release_names [$inst getName] [$inst getPlacementStatus]
}
set release_nets {}
foreach net [$block getNets] {
  lappend release_nets [$net getName]
}

remove_fillers
global_route -start_incremental

# nets whose pins change are rerouted whole
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc iterm_of {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name in the release database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $inst_name has no pin $pin"
  }
  return $iterm
}

# the database net that an edit names: a new net, a release net by name, the
# net on a release cell's pin, or a port's net
set new_nets [dict create]
proc resolve {reference} {
  global block new_nets
  lassign $reference type name pin
  switch $type {
    new {
      set net [dict get $new_nets $name]
    }
    net {
      set net [$block findNet $name]
    }
    pin {
      set iterm [iterm_of $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  touch $net
  return $net
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [resolve $reference]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

# new nets and cells of the patched synthesis
foreach entry $eco_nets {
  lassign $entry name source
  dict set new_nets $name [odb::dbNet_create $block $name]
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $eco_pins {
  lassign $entry name pin reference
  connect_pin [$block findInst $name] $pin $reference
}

# new registers as scan flops; clock, scan enable and chain place come later,
# from the nearest release register on the same clock
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master_name connections mates
  set twin [scan_twin $master_name]
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach connection $connections {
    lassign $connection pin reference
    connect_pin $flop $pin $reference
  }
  lappend new_flops [list $flop $mates]
  lappend new_cells $flop
}

# the changed inputs of release registers and memories
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set iterm [iterm_of $name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
}

# release logic left without a load, as the edits predicted
set removed {}
foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [lsearch -exact $eco_dead [[$load getInst] getName]] < 0} {
          error "$name drives [[$load getInst] getName], which stays"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "$name drives a port"
      }
    }
    touch $net
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# first places: the middle of what each new cell connects to, cells already
# placed first, in rounds until every new cell has a place
proc neighbours_middle {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {$xs eq {}} {
    return {}
  }
  set x 0
  set y 0
  foreach value $xs {
    incr x $value
  }
  foreach value $ys {
    incr y $value
  }
  return [list [expr {$x / [llength $xs]}] [expr {$y / [llength $ys]}]]
}

set placed [dict create]
foreach name [dict keys $release_names] {
  if {$name ni $removed} {
    dict set placed $name 1
  }
}
set waiting $new_cells
for {set round 0} {$waiting ne {} && $round < 50} {incr round} {
  set still {}
  foreach inst $waiting {
    set middle [neighbours_middle $inst $placed]
    if {$middle eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$middle
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $still
}
if {$waiting ne {}} {
  error "[llength $waiting] new cells connect to nothing placed"
}

# clock, scan enable and scan chain of each new register, from the nearest
# release register on its clock: the new one takes that register's clock leaf
# and scan enable net and goes ahead of it on its chain
set chain_report [open $reports/eco_scan.txt w]
set inserted {}
foreach entry $new_flops {
  lassign $entry flop mates
  lassign [$flop getLocation] x y
  set nearest ""
  set best 0
  foreach name $mates {
    set mate [$block findInst $name]
    if {$mate eq "NULL"} {
      continue
    }
    lassign [$mate getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $mate
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no release register on the clock of [$flop getName]"
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set scan_in [[$nearest findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  [$nearest findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$nearest findITerm SI] connect $output
  touch $scan_in
  touch $output
  puts $chain_report "[$flop getName] ahead of [$nearest getName], [expr {$best / 1000.0}] um away, on clock net [[[$flop findITerm CLK] getNet] getName]"
  lappend inserted $flop
}
close $chain_report

# the chain that each new register joined, found at the scan output that its
# path reaches through scan flops, buffers and inverters
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc chain_end {flop} {
  set inst $flop
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1} {
      error "after [$inst getName] the chain reaches [llength $sinks] scan inputs or outputs"
    }
    lassign [lindex $sinks 0] type object
    if {$type eq "port"} {
      return $object
    }
    set inst $object
  }
  error "the chain from [$flop getName] does not end"
}
set lengthened [dict create]
foreach flop $inserted {
  dict incr lengthened [chain_end $flop]
}
set release_chains [open [file dirname $::env(ECO_START_DB)]/reports/scan_chains.txt]
set chains [open $reports/scan_chains.txt w]
foreach line [split [string trim [read $release_chains]] \n] {
  if {![regexp {^chain (\d+): (\d+) flops, (.*)$} $line -> index length rest]} {
    error "release chain report line not understood: $line"
  }
  if {[dict exists $lengthened $index]} {
    incr length [dict get $lengthened $index]
  }
  puts $chains "chain $index: $length flops, $rest"
}
close $release_chains
close $chains
global_connect

# legal places for the new cells alone
proc set_release_status {status} {
  global block release_names
  dict for {name original} $release_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [expr {$status eq "original" ? $original : $status}]
    }
  }
}
set_release_status LOCKED
detailed_placement
file delete $reports/eco_before.txt
estimate_parasitics -placement
report_stage_timing $reports/eco_before.txt

# slew, load, hold and setup on the new cells and nets alone
proc hold_release {value} {
  global block release_names release_nets
  foreach name [dict keys $release_names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
    }
  }
  foreach name $release_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
  }
}
hold_release 1
repair_design_with_scan_tree
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
set_release_status original
hold_release 0

# every new cell and the nets of every changed pin routed anew
foreach inst [$block getInsts] {
  if {[dict exists $release_names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
set rerouted [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $rerouted $name
}
close $rerouted
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer M7 -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# added and removed cells
set added [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $release_names [$inst getName]] || [lsearch -exact $fill_cells $master_name] >= 0} {
    continue
  }
  puts $added "added [$inst getName] $master_name"
}
foreach name $removed {
  puts $added "removed $name"
}
close $added

set views [open $build/stream_views.txt w]
puts $views "technology $platform_dir/KLayout/asap7.lyt"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $views "lef $lef"
}
foreach layout $cell_layouts {
  puts $views "gds $layout"
}
puts $views "empty fakeram.*"
close $views

extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
file delete $reports/final_timing.txt
report_stage_timing $reports/final_timing.txt
