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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every cell of the base as it stands, fill included
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the edit, line by line: "cell SPARE PIN=NET ..." joins a spare's pins,
# "connect CELL/PIN NET" moves a pin of the base to another net
set edit_lines {}
set handle [open $::env(ECO_EDIT)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend edit_lines [list $number {*}[regexp -all -inline {\S+} $line]]
}
close $handle

proc edit_error {number message} {
  error "$::env(ECO_EDIT):$number: $message"
}

proc pin_of {number reference} {
  set split [string last / $reference]
  if {$split < 0} {
    edit_error $number "$reference names no pin"
  }
  set inst [$::block findInst [string range $reference 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    edit_error $number "no cell [string range $reference 0 [expr {$split - 1}]] in the base layout"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    edit_error $number "[$inst getName] has no pin [string range $reference [expr {$split + 1}] end]"
  }
  return $iterm
}

# a spare is free while every input is on its cluster's tie-low net and no
# output but a flop's scan output drives anything
proc check_free {number inst} {
  if {![regexp {^(spare_c\d+)_([a-z]+[0-9]*?)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
    edit_error $number "[$inst getName] is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ([$net getName] ne "${cluster}_low" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI})} {
        edit_error $number "spare [$inst getName] is taken: its pin [[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    } elseif {[$iterm isOutputSignal] && $kind ne "flop" && $net ne "NULL"} {
      edit_error $number "spare [$inst getName] is taken: its output drives [$net getName]"
    }
  }
  return $cluster
}

# first every net that the edit names, as the base has it, then the nets
# that the edit adds, each driven by one spare's output
set base_nets [dict create]
set new_nets [dict create]
set spares [dict create]
foreach entry $edit_lines {
  set entry [lassign $entry number keyword]
  switch $keyword {
    cell {
      set entry [lassign $entry name]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        edit_error $number "spare $name is missing from the base layout"
      }
      if {[dict exists $spares $name]} {
        edit_error $number "spare $name is used twice"
      }
      dict set spares $name [check_free $number $inst]
      foreach assignment $entry {
        if {![regexp {^(\w+)=(\S+)$} $assignment -> pin reference]} {
          edit_error $number "expected PIN=NET, found $assignment"
        }
        if {$pin in {near carries}} {
          continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          edit_error $number "$name has no pin $pin"
        }
        if {[$iterm isOutputSignal]} {
          if {[string first / $reference] >= 0 || [dict exists $new_nets $reference]} {
            edit_error $number "$reference is driven twice"
          }
          dict set new_nets $reference [list $number $name $pin]
        } elseif {[string first / $reference] >= 0} {
          dict set base_nets $reference [[pin_of $number $reference] getNet]
        }
      }
    }
    connect {
      lassign $entry pin reference
      pin_of $number $pin
      if {[string first / $reference] >= 0} {
        dict set base_nets $reference [[pin_of $number $reference] getNet]
      }
    }
    default {
      edit_error $number "unknown line $keyword"
    }
  }
}
dict for {reference net} $base_nets {
  if {$net eq "NULL"} {
    error "the edit names $reference, which is on no net"
  }
}

# nets whose pins change are routed anew
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

global_route -start_incremental

dict for {reference entry} $new_nets {
  lassign $entry number name pin
  set net [odb::dbNet_create $block ${prefix}_$reference]
  if {$net eq "NULL"} {
    edit_error $number "net ${prefix}_$reference exists already"
  }
  dict set new_nets $reference [list $number $name $pin $net]
}

proc net_for {number reference cluster} {
  if {$reference in {high low}} {
    set net [$::block findNet ${cluster}_$reference]
  } elseif {[string first / $reference] >= 0} {
    set net [dict get $::base_nets $reference]
  } elseif {[dict exists $::new_nets $reference]} {
    set net [lindex [dict get $::new_nets $reference] 3]
  } else {
    edit_error $number "no net $reference: neither a base pin nor a net that a spare drives"
  }
  return $net
}

# spares and their tie nets are kept from the flow's repairs, so the hold is
# lifted for the moment a pin moves
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      lappend held $other [$other isDoNotTouch]
    }
  }
  foreach {object value} $held {
    $object setDoNotTouch 0
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach {object value} $held {
    $object setDoNotTouch $value
  }
}

set cells [open $reports/eco_cells.txt w]
foreach name [dict keys $spares] {
  puts $cells "used $name [[[$block findInst $name] getMaster] getName]"
}
close $cells
set used [open $reports/eco_spares.txt w]
foreach entry $edit_lines {
  set entry [lassign $entry number keyword]
  if {$keyword eq "cell"} {
    set entry [lassign $entry name]
    set inst [$block findInst $name]
    set cluster [dict get $spares $name]
    foreach assignment $entry {
      regexp {^(\w+)=(\S+)$} $assignment -> pin reference
      if {$pin ni {near carries}} {
        move_pin [$inst findITerm $pin] [net_for $number $reference $cluster]
      }
    }
    lassign [$inst getLocation] x y
    puts $used [format "%-22s %-22s %8.3f %8.3f  %s" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $entry " "]]
  } else {
    lassign $entry pin reference
    move_pin [pin_of $number $pin] [net_for $number $reference ""]
  }
}
close $used

# every added net is used
dict for {reference entry} $new_nets {
  set net [lindex $entry 3]
  if {[llength [$net getITerms]] < 2} {
    error "the edit's net $reference drives nothing"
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
puts "metal-only edit: [dict size $spares] spare cells, [dict size $new_nets] new nets, [dict size $touched] nets to route"

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer M7 -verbose 1

# nothing added, removed, resized or moved, fill included
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend changed "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
}
if {$changed ne {}} {
  error "the metal-only edit changed cells of the base: [lrange $changed 0 9]"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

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

# the paths through the edit's nets, setup at the slow corner and hold at
# the fast one, in every mode
set edit_nets [get_nets ${prefix}_*]
file delete $reports/eco_paths.txt
foreach scene {slow fast slow_shift fast_shift slow_capture fast_capture} {
  set delay [expr {[string match slow* $scene] ? "max" : "min"}]
  tee -append -file $reports/eco_paths.txt \
    [list report_checks -corner $scene -path_delay $delay -through $edit_nets -group_path_count 30 -format end]
}
tee -append -file $reports/eco_paths.txt [list report_checks -corner slow -path_delay max -through $edit_nets -fields {slew capacitance fanout}]
tee -append -file $reports/eco_paths.txt [list report_checks -corner fast -path_delay min -through $edit_nets -fields {slew capacitance fanout}]
