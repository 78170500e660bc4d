source flow/settings.tcl

set def_file $::env(REGFILE_DEF)
set spef_file $::env(REGFILE_SPEF)
set corner $::env(REGFILE_CORNER)
set prefix $design_prefix$::env(REGFILE_PREFIX)
set check regfile_$corner
foreach file [list $def_file $spef_file $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL $check: no file $file"
    exit 1
  }
}

# one corner in this session
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat [cell_libraries $corner] $macro_libs] {
  read_liberty $library
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints
read_spef $spef_file

set faults {}

# every driver with a load must carry extracted parasitics; an output left
# open, with no net or a net of its own pin alone, has nothing to extract
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    lappend faults "annotation report line not understood: $line"
    continue
  }
  if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  } else {
    set term [$block findBTerm $driver]
  }
  if {$term eq "NULL"} {
    incr unannotated
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  lappend faults "$unannotated drivers of loaded nets have no extracted parasitics in $spef_file"
}

puts "corner $corner, $def_file, parasitics $spef_file"

# instances of the register file by name
# the flat netlist keeps the hierarchy in the instance name, so an instance
# belongs to the file when its name begins with the prefix and a dot
proc cell_kind {master_name} {
  if {[regexp {^(S?DFF|SDF|ASYNC_DFF)} $master_name]} {
    return flops
  }
  if {[regexp {^ICG} $master_name]} {
    return clock_gates
  }
  return other
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set named [dict create]
foreach kind {flops clock_gates other} {
  dict set named $kind [list 0 0.0]
}
set named_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "$prefix." $name] != 0} {
    continue
  }
  dict set named_insts $name 1
  set kind [cell_kind [[$inst getMaster] getName]]
  lassign [dict get $named $kind] count area
  dict set named $kind [list [incr count] [expr {$area + [cell_area $inst]}]]
}
set named_count 0
set named_area 0.0
foreach kind {flops clock_gates other} {
  lassign [dict get $named $kind] count area
  incr named_count $count
  set named_area [expr {$named_area + $area}]
}
if {$named_count == 0} {
  puts "FAIL $check: no instance of $def_file has a name beginning with '$prefix.'"
  exit 1
}

puts "cells named $prefix.*"
puts [format "  %-12s %6s %10s" kind cells "area um2"]
foreach kind {flops clock_gates other} {
  lassign [dict get $named $kind] count area
  puts [format "  %-12s %6d %10.2f" $kind $count $area]
}
puts [format "  %-12s %6d %10.2f" total $named_count $named_area]

# unnamed logic of the file
# synthesis gives the multiplexers, decoders and repair buffers names of
# their own, so they are found as the combinational fan-in of the file's
# registers and clock gates that drives nothing else
proc exclusive_fanin {pins} {
  global block named_insts
  set kept [dict create]
  foreach cell [get_fanin -to $pins -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $named_insts $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_kind [$master getName]] ne "other"} {
      continue
    }
    dict set kept $name $inst
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $kept {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set outside [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if {$load_name ne $name && ![dict exists $kept $load_name] && ![dict exists $named_insts $load_name]} {
            set outside 1
            break
          }
        }
        if {$outside} {
          dict unset kept $name
          set changed 1
          break
        }
      }
    }
  }
  set area 0.0
  dict for {name inst} $kept {
    set area [expr {$area + [cell_area $inst]}]
  }
  return [list [dict size $kept] $area]
}

set operand_cells [get_cells $prefix.operand*]
set operand_pins [get_pins -quiet -of_objects $operand_cells -filter "name == D"]
set entry_cells [get_cells -quiet $prefix.g_entry*.value*]
set write_pins [concat [get_pins -quiet -of_objects $entry_cells -filter "name == D"] \
  [get_pins -quiet $prefix.g_entry*.u_gate.*/ENA]]
if {[llength $operand_pins] == 0} {
  puts "FAIL $check: no operand register data pin under $prefix"
  exit 1
}
if {[llength $entry_cells] == 0} {
  lappend faults "no entry register under $prefix"
}
if {[llength $write_pins] == 0} {
  lappend faults "no entry data or clock gate enable pin under $prefix"
}
lassign [exclusive_fanin $operand_pins] read_count read_area
lassign [exclusive_fanin $write_pins] write_count write_area
puts "unnamed logic driving only the file"
puts [format "  %-12s %6s %10s" side cells "area um2"]
puts [format "  %-12s %6d %10.2f" read $read_count $read_area]
puts [format "  %-12s %6d %10.2f" write $write_count $write_area]
puts [format "  %-12s %6d %10.2f" "with named" [expr {$named_count + $read_count + $write_count}] \
  [expr {$named_area + $read_area + $write_area}]]

# read and bypass paths into the operand registers
# the paths end at the data pins: the scan inputs carry only the chain, which
# shifts with scan_en high and is no read
set read_starts [concat [get_cells -quiet ${design_prefix}u_estimator.u_sequencer.read_entry*] $entry_cells]
set bypass_starts [concat [get_cells -quiet ${design_prefix}u_estimator.u_recombine.coarse_tag_valid*] \
  [get_cells -quiet ${design_prefix}u_estimator.u_recombine.coarse_tag_entry*] [get_cells -quiet ${design_prefix}u_pyramid_memory.rdata*]]
set groups [list read $read_starts bypass $bypass_starts]

puts "worst slack in ps at the operand registers ([llength $operand_pins] data pins)"
puts [format "  %-7s %-5s %8s %9s  %s" group check slack endpoints "start -> end"]
set worst ""
foreach {group starts} $groups {
  if {[llength $starts] == 0} {
    lappend faults "no $group startpoint found"
    continue
  }
  foreach {check_name delay} {setup max hold min} {
    set paths [find_timing_paths -from $starts -to $operand_pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend faults "no $group $check_name path reaches an operand register"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      lappend faults "$group $check_name slack is '$slack'"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "  %-7s %-5s %8.1f %9d  %s -> %s" $group $check_name $slack [llength $paths] $start $end]
    if {[llength $paths] < [llength $operand_pins]} {
      lappend faults "$group $check_name paths reach [llength $paths] of [llength $operand_pins] operand registers"
    }
    if {$slack < 0} {
      lappend faults [format "%s %s slack %.1f ps, %s -> %s" $group $check_name $slack $start $end]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}

if {$faults ne {}} {
  foreach message [lrange $faults 0 19] {
    puts "fault: $message"
  }
  puts "FAIL $check: [llength $faults] fault(s)"
  exit 1
}
puts [format "PASS %s: %d named cells, %.2f um2, worst read and bypass slack %.1f ps" $check $named_count $named_area $worst]
