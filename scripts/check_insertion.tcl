source flow/settings.tcl

set def_file $::env(INSERTION_DEF)
set spef_file $::env(INSERTION_SPEF)
set corner $::env(INSERTION_CORNER)
set limit_ps $::env(INSERTION_LIMIT_PS)
set check insertion_$corner
foreach file [list $def_file $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL $check: no file $file"
    exit 1
  }
}

# one corner in this session, so no arrival mixes corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat [cell_libraries $corner] $macro_libs] {
  read_liberty $library
}
read_def $def_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the limit is on the tree as built, so the on-chip variation derates are
# taken off
unset_timing_derate

set faults {}
set clock_nets [dict create]

# a tree must stand between each clock port and its sinks
foreach clock {core_clk axil_clk} {
  set tree_cells 0
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set clock_nets [$net getName] $clock
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        continue
      }
      incr tree_cells
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "$clock tree: $tree_cells buffers, inverters and clock gates"
  if {$tree_cells == 0} {
    lappend faults "$clock has no clock tree"
  }
}

# the router's extraction where there is one; an unrouted tree is estimated
# on M5, since the kit's clock wire value lies far above the upper layers'
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file readable $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
  tee -variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
      lappend faults "annotation report line not understood: $line"
      continue
    }
    # an output left open has no net to annotate
    if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    } else {
      set term [$block findBTerm $driver]
    }
    if {$term eq "NULL"} {
      lappend faults "unannotated driver $driver not found in the layout"
    } elseif {[$term getNet] ne "NULL" && [dict exists $clock_nets [[$term getNet] getName]]} {
      lappend faults "clock net [[$term getNet] getName] has no extracted parasitics"
    }
  }
} elseif {$routed} {
  puts "FAIL $check: $def_file is routed, and no extraction of it was found (INSERTION_SPEF '$spef_file')"
  exit 1
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "corner $corner, $def_file, parasitics $parasitics"

# rising-edge arrival at every register and memory clock pin
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend faults "$name has [llength $clocks] clocks"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend faults "$name has no arrival ($arrival)"
    continue
  }
  set inst [$block findInst [get_name [$pin instance]]]
  set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "memories" : "registers"}]
  dict lappend arrivals "[lindex $clocks 0] $kind" [list $arrival $name]
}

# every memory of the layout among the sinks
set expected_memories [expr {[info exists ::env(INSERTION_MEMORY_COUNT)] ? $::env(INSERTION_MEMORY_COUNT) : $memory_count}]
set memory_insts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr memory_insts
  }
}
set memory_sinks 0
dict for {key entries} $arrivals {
  if {[lindex $key 1] eq "memories"} {
    incr memory_sinks [llength $entries]
  }
}
if {$memory_insts != $expected_memories || $memory_sinks != $expected_memories} {
  lappend faults "$memory_sinks memory clock pins reached, $memory_insts memories in the layout, not $expected_memories"
}

proc statistics {entries} {
  set values [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [llength $values] [lindex $values 0 0] [expr {$sum / [llength $values]}] [lindex $values end 0] [lindex $values end 1]]
}

puts "late arrival of the rising edge in ps"
puts [format "%-9s %-9s %6s %7s %7s %7s  %s" clock sinks count min mean max "latest sink"]
set means [dict create]
set latest 0.0
foreach clock {core_clk axil_clk} {
  if {![dict exists $arrivals "$clock registers"]} {
    lappend faults "$clock reaches no register"
    continue
  }
  set sinks [dict create]
  foreach kind {registers memories} {
    if {[dict exists $arrivals "$clock $kind"]} {
      dict set sinks $kind [dict get $arrivals "$clock $kind"]
    }
  }
  dict set sinks all [concat {*}[dict values $sinks]]
  foreach kind [dict keys $sinks] {
    lassign [statistics [dict get $sinks $kind]] count minimum mean maximum sink
    puts [format "%-9s %-9s %6d %7.1f %7.1f %7.1f  %s" $clock $kind $count $minimum $mean $maximum $sink]
    if {$kind eq "all"} {
      dict set means $clock $mean
      set latest [expr {max($latest, $maximum)}]
      if {$maximum > $limit_ps} {
        lappend faults [format "%s reaches %s at %.1f ps, over %s ps" $clock $sink $maximum $limit_ps]
      }
    }
  }
}
if {[dict size $means] == 2} {
  puts [format "mean arrival core_clk - axil_clk: %.1f ps" [expr {[dict get $means core_clk] - [dict get $means axil_clk]}]]
}

if {$faults ne {}} {
  foreach message [lrange $faults 0 19] {
    puts "fault: $message"
  }
  puts "FAIL $check: [llength $faults] fault(s)"
  exit 1
}
puts [format "PASS %s: every clock arrival at most %s ps, the latest %.1f ps" $check $limit_ps $latest]
