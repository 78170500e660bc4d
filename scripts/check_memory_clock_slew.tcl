source flow/settings.tcl

set def_file $::env(MEMORY_SLEW_DEF)
set spef_file $::env(MEMORY_SLEW_SPEF)
set corner $::env(MEMORY_SLEW_CORNER)
set typical_limit_ps $::env(MEMORY_SLEW_TYPICAL_LIMIT_PS)
set modes $::env(MEMORY_SLEW_MODES)
set check memory_slew_$corner
set inputs [list $def_file {*}[dict values $modes] {*}$macro_libs]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL $check: no file $file"
    exit 1
  }
}
set scene ""
foreach {name library_corner} [array get corner_libraries] {
  if {$library_corner eq $corner} {
    set scene $name
  }
}
if {$scene eq ""} {
  puts "FAIL $check: no corner $corner in the settings"
  exit 1
}

# characterization of each memory: the largest input transition on any axis
# of its Liberty's tables, in ps
proc characterized_slew {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
    error "$file has no time unit of 1ns or 1ps"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set variables [dict create]
  set defining ""
  set table ""
  set largest 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(lu_table_template|power_lut_template)\s*\(\s*([^\s)]+)\s*\)} $line -> kind template]} {
      set defining $template
      set table ""
    } elseif {$defining ne "" && [regexp {^\s*variable_(\d)\s*:\s*(\w+)} $line -> axis variable]} {
      dict set variables $defining $axis $variable
    } elseif {[regexp {^\s*\w+\s*\(\s*([^\s)]+)\s*\)\s*\{} $line -> template] && [dict exists $variables $template]} {
      set defining ""
      set table $template
    } elseif {$table ne "" && [regexp {^\s*index_(\d)\s*\(\s*"([^"]*)"} $line -> axis values]} {
      if {[dict exists $variables $table $axis]
          && [dict get $variables $table $axis] in {input_net_transition related_pin_transition constrained_pin_transition input_transition_time}} {
        foreach value [split $values ,] {
          set largest [expr {max($largest, [string trim $value] * $scale)}]
        }
      }
    }
  }
  if {$largest == 0.0} {
    error "$file has no table indexed by input transition"
  }
  return $largest
}

set characterized [dict create]
foreach master $macro_masters library $macro_libs {
  if {[catch {characterized_slew $library} slew]} {
    puts "FAIL $check: $slew"
    exit 1
  }
  dict set characterized $master $slew
}

# one corner in this session, each mode in a scene of its own
read_views [list $scene]
read_def $def_file
set block [ord::get_db_block]
set ::clock_tree_built 1
set faults {}
set mode_scenes [dict create]
foreach {mode sdc_file} $modes {
  set_mode $mode
  set mode_scene $scene
  if {[dict size $mode_scenes] > 0} {
    set mode_scene ${scene}_$mode
    define_scene $mode_scene -mode $mode -liberty [concat [cell_libraries $corner] $macro_libs]
  }
  if {[catch {read_constraints $sdc_file} message]} {
    lappend faults "the $mode constraints ($sdc_file) did not read: [string trimright [lindex [split $message \n] 0] :]"
    continue
  }
  dict set mode_scenes $mode $mode_scene
}

set memories {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
set count_words {9 nine 12 twelve}
set memory_words [expr {[dict exists $count_words $memory_count] ? [dict get $count_words $memory_count] : $memory_count}]
if {[llength $memories] != $memory_count} {
  puts "FAIL $check: [llength $memories] memories in $def_file, not $memory_words"
  exit 1
}

# the router's extraction, or on an unrouted layout an estimate on M5
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
      lappend faults "annotation report line not understood: $line"
      continue
    }
    lappend unannotated $driver
  }
} elseif {$routed} {
  puts "FAIL $check: $def_file is routed, and no extraction of it was named"
  exit 1
} else {
  set_wire_values
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
  set unannotated {}
}

# the greater of rise and fall slew at each memory clock pin, in every mode
set rows {}
set worst [dict create]
foreach inst $memories {
  set master [[$inst getMaster] getName]
  set pin [get_pins [$inst getName]/clk]
  set pin_name [get_full_name $pin]
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    lappend faults "$pin_name is not connected"
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && "[[$term getInst] getName]/[[$term getMTerm] getName]" in $unannotated} {
      lappend faults "clock net [$net getName] of $pin_name has no extracted parasitics"
    }
  }
  set limit [dict get $characterized $master]
  if {$corner eq "TT"} {
    set limit [expr {min($limit, $typical_limit_ps)}]
  }
  dict for {mode mode_scene} $mode_scenes {
    set_scene $mode_scene
    if {[get_property $pin clocks] eq ""} {
      lappend faults "no clock reaches $pin_name in the $mode mode"
    }
    tee -quiet -variable text [list report_slews -scenes $mode_scene -digits 1 $pin]
    if {![regexp {^\S+ \^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)$} [string trim $text] -> rise fall] || max($rise, $fall) <= 0} {
      lappend faults "$pin_name has no slew in the $mode mode: [string trim $text]"
      continue
    }
    set slew [expr {max($rise, $fall)}]
    lappend rows [list $pin_name $mode $rise $fall $limit]
    if {$slew > $limit} {
      lappend faults [format "%s in the %s mode: %.1f ps, over %.1f ps" $pin_name $mode $slew $limit]
    }
    if {![dict exists $worst $mode] || $slew > [lindex [dict get $worst $mode] 0]} {
      dict set worst $mode [list $slew $pin_name]
    }
  }
}

puts "corner $corner, $def_file, parasitics $parasitics"
puts [format "characterization %s" [join [lmap {master slew} $characterized {format "%s %.1f ps" $master $slew}] ", "]]
puts "slew at the memory clock pins in ps; the greater of rise and fall is held to the limit"
puts [format "%-40s %-8s %7s %7s %7s" pin mode rise fall limit]
foreach row $rows {
  puts [format "%-40s %-8s %7.1f %7.1f %7.1f" {*}$row]
}
dict for {mode entry} $worst {
  puts [format "worst %-8s %7.1f  %s" $mode {*}$entry]
}

if {$faults ne {}} {
  foreach message [lrange $faults 0 19] {
    puts "fault: $message"
  }
  puts "FAIL $check: [llength $faults] fault(s)"
  exit 1
}
set largest [tcl::mathfunc::max {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
puts [format "PASS %s: %s memory clock pins in %d modes, the largest slew %.1f ps" $check $memory_words [dict size $mode_scenes] $largest]
