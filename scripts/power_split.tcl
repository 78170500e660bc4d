set run [file normalize $::env(POWER_RUN)]
set report_file $::env(POWER_REPORT)

proc fail {message} {
  puts "FAIL power_split: $message"
  exit 1
}

foreach file {report.json power/power.tcl power/instances.tsv power/clocks.log power/ports.sdc
              layout/export.tcl layout/final.def} {
  if {![file readable $run/$file]} {
    fail "no file $run/$file"
  }
}

# sign-off's figures and the stated macro powers of its limits
set channel [open $run/report.json]
set json [read $channel]
close $channel
if {![regexp {"name":\s*"([^"]+)"} $json -> design_name]
    || ![regexp {"figures":\s*\{([^\}]*)\}} $json -> figures]
    || ![regexp {"power_mw":\s*([-0-9.eE+]+)} $figures -> signoff_mw]} {
  fail "$run/report.json gives no name or no power_mw"
}
set limits_file [expr {[info exists ::env(POWER_LIMITS)] ? $::env(POWER_LIMITS) : "signoff/$design_name.limits.toml"}]
if {![file readable $limits_file]} {
  fail "no limits file $limits_file"
}
set stated [dict create]
set section ""
set channel [open $limits_file]
foreach line [split [read $channel] \n] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set stated $master $value
  }
}
close $channel
if {[dict size $stated] == 0} {
  fail "$limits_file states no macro_mw under \[power\]"
}

# access counts of the workload run, for the predictions
set counts_file [expr {[info exists ::env(POWER_COUNTS)] ? $::env(POWER_COUNTS) : ""}]
if {$counts_file ne ""} {
  if {![file readable $counts_file]} {
    fail "no counts file $counts_file"
  }
  set channel [open $counts_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(cycles|access|read|busy|beat) (\S+) ([0-9]+)$} $line -> what where count]} {
      set counted($what,$where) $count
    } elseif {[string trim $line] ne ""} {
      fail "$counts_file has the line '$line'"
    }
  }
  close $channel
  foreach key {cycles,workload busy,u_estimator beat,vgc_top} {
    if {![info exists counted($key)]} {
      fail "$counts_file gives no [split $key ,] count"
    }
  }
  set cycles $counted(cycles,workload)
}

# the libraries, parasitics and activity that sign-off's power step read
namespace eval ::so {}
foreach {file names} {power/power.tcl {libs spef annotate} layout/export.tcl {lefs}} {
  set channel [open $run/$file]
  foreach line [split [read $channel] \n] {
    foreach name $names {
      if {[string match "set ::so::$name *" $line]} {
        eval $line
      }
    }
  }
  close $channel
  foreach name $names {
    if {![info exists ::so::$name]} {
      fail "$run/$file sets no ::so::$name"
    }
  }
}
foreach file [concat $::so::libs $::so::lefs [list $::so::spef $::so::annotate]] {
  if {![file readable $file]} {
    fail "no file $file, which sign-off's power step read"
  }
}
set channel [open $::so::spef]
set divider ""
while {[gets $channel line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S+)} $line -> divider
}
close $channel
if {$divider ne "/"} {
  fail "$::so::spef has the divider '$divider', which this session does not read"
}

foreach library $::so::libs {
  read_liberty $library
}

# the router cannot read the database that sign-off wrote, so the layout
# comes from the DEF that sign-off wrote beside it, with the same LEF files
foreach lef $::so::lefs {
  read_lef $lef
}
read_def $run/layout/final.def
read_spef $::so::spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# the activity file calls the timer's own setters in transitions per second;
# this session takes them through set_power_activity in transitions per ns
namespace eval ::sta {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $::so::annotate
set scene [sta::cmd_scene]

# sign-off's power of each instance
set channel [open $run/power/instances.tsv]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$run/power/instances.tsv has the header '$header'"
}
set rows 0
set signoff_instances_w 0.0
while {[gets $channel line] >= 0} {
  incr rows
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$run/power/instances.tsv line [expr {$rows + 1}] has [llength $fields] fields"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "$run/power/instances.tsv line [expr {$rows + 1}] has the value '$value'"
    }
  }
  set signoff_cell($name) $cell
  set signoff_power($name) [list $internal $switching $leakage]
  set signoff_instances_w [expr {$signoff_instances_w + $internal + $switching + $leakage}]
}
close $channel

# sign-off's groups: registers, and cells with a clock at an output
set channel [open $run/power/clocks.log]
set clocks_log [read $channel]
close $channel
if {![string match "*\nSCRIPT FINISHED*" $clocks_log]} {
  fail "$run/power/clocks.log did not run to its end"
}
foreach line [split $clocks_log \n] {
  if {[regexp {^GROUP (sequential|clock) (\S+)$} $line -> group name]} {
    set group_of($name) $group
  }
}

proc accumulate {table key value} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

proc sum_of {table key} {
  upvar $table sums
  expr {[info exists sums($key)] ? $sums($key) : 0.0}
}

# this session must give each instance the power that sign-off gave it
set instances {}
set largest_difference 0.0
set session_total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![info exists signoff_cell($name)]} {
    fail "$run/power/instances.tsv has no line for $name ($rows lines)"
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set session_total [expr {$session_total + $total}]
  foreach value [list $internal $switching $leakage] reference $signoff_power($name) {
    set difference [expr {abs($value - $reference)}]
    if {$difference > 0.01 * abs($reference) + 1e-8} {
      fail "$name draws [format %.6g $value] W in this session against [format %.6g $reference] W at sign-off"
    }
    set largest_difference [expr {max($largest_difference, $difference)}]
  }
  lappend instances $inst $name
}
if {[llength $instances] / 2 != $rows} {
  fail "$run/power/instances.tsv lists $rows instances, and the layout holds [expr {[llength $instances] / 2}]"
}
set session_difference [expr {1e3 * ($session_total - $signoff_instances_w)}]
if {abs($session_difference) > 0.001} {
  fail [format "this session gives the instances %.4f mW more than sign-off" $session_difference]
}

proc unit_of {name} {
  foreach {pattern unit} {
    {^spare_} {spare cells}
    {^u_[a-z0-9]+_memory\.} memories
    {^g_kernel\[} memories
    {^u_estimator\.g_lane\[} u_estimator.g_lane
    {^u_estimator\.u_config_gate\.} u_estimator
    {^u_estimator\.(u_[a-z_]+)\.} {u_estimator.\1}
    {^u_estimator\.} u_estimator
    {^u_(core|axil)_reset\.} {reset synchronizers}
    {^(u_[a-z_]+)\.} {\1}
  } {
    if {[regexp $pattern $name prefix]} {
      return [regsub $pattern $prefix $unit]
    }
  }
  return ""
}

# kinds of cell, and the activity of each register's and memory's pins,
# all read before any is changed, since a read after a change propagates
# them all again
set still_pins {}
foreach {inst name} $instances {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $signoff_power($name) eq {0.0 0.0 0.0}} {
    set kind physical
  } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[info exists group_of($name)] && $group_of($name) eq "clock"} {
    set kind [expr {[get_property $cell is_clock_gate] ? "gate" : "tree"}]
  } elseif {[info exists group_of($name)]} {
    set kind register
  } else {
    set kind combinational
  }
  set kind_of($name) $kind
  if {$kind ni {register macro}} {
    continue
  }
  set output_density($name) 0.0
  set clock_pins 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    lassign [get_property $pin activity] density duty
    if {[get_property $pin direction] eq "output"} {
      set output_density($name) [expr {max($output_density($name), $density)}]
    }
    if {[get_property [$pin liberty_port] is_clock]} {
      incr clock_pins
      set clock_density($name) $density
      set clock_port($name) [get_property [$pin liberty_port] name]
    } else {
      lappend still_pins $pin $duty
    }
  }
  if {$clock_pins != 1} {
    fail "$name ($signoff_cell($name)) has $clock_pins clock pins"
  }
}

# with every other pin still, a register's or memory's internal power is
# that of its clock pin
foreach {pin duty} $still_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach {inst name} $instances {
  if {$kind_of($name) in {register macro}} {
    set clock_pin_mw($name) [expr {1e3 * [lindex [sta::instance_power $inst $scene] 0]}]
  }
}

# cells named at the top (repair buffers, and logic that synthesis
# flattened) go to the units of the registers, memories and gates that they
# feed, in proportion, or else of those that feed them
proc reached {net direction} {
  global reached_memo
  set key "$direction [$net getName]"
  if {[info exists reached_memo($key)]} {
    return $reached_memo($key)
  }
  set reached_memo($key) {}
  set units [dict create]
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of [string map {\\ {}} [$inst getName]]]
    if {$unit ne ""} {
      dict incr units $unit
      continue
    }
    foreach next [$inst getITerms] {
      if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
        dict for {next_unit count} [reached [$next getNet] $direction] {
          dict incr units $next_unit $count
        }
      }
    }
  }
  set reached_memo($key) $units
  return $units
}

proc units_around {inst direction} {
  set units [dict create]
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {($direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
      dict for {unit count} [reached [$iterm getNet] $direction] {
        dict incr units $unit $count
      }
    }
  }
  return $units
}

set unattributed 0
foreach {inst name} $instances {
  switch $kind_of($name) {
    physical {
      continue
    }
    tree {
      set shares($name) [dict create {clock tree} 1]
      continue
    }
  }
  set unit [unit_of $name]
  if {$unit ne ""} {
    set shares($name) [dict create $unit 1]
    continue
  }
  set units [units_around $inst forward]
  if {[dict size $units] == 0} {
    set units [units_around $inst backward]
  }
  if {[dict size $units] == 0} {
    set units [dict create ports 1]
    incr unattributed
  }
  set shares($name) $units
}

# whether a clock net's clock comes through a clock gate
proc clock_gated {net} {
  global gate_memo kind_of
  set nets {}
  set result 0
  while {$net ne "NULL" && $net ne ""} {
    set key [$net getName]
    if {[info exists gate_memo($key)]} {
      set result $gate_memo($key)
      break
    }
    lappend nets $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set kind $kind_of([string map {\\ {}} [[$driver getInst] getName]])
    if {$kind eq "gate"} {
      set result 1
    }
    if {$kind ne "tree"} {
      break
    }
    set net ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  foreach key $nets {
    set gate_memo($key) $result
  }
  return $result
}

# the clock pins that a clock net reaches, by unit; a leaf buffer's are
# those on its own output net
proc clock_sinks {net direct} {
  global clock_memo kind_of
  set key "$direct [$net getName]"
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set clock_memo($key) {}
  set units [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists kind_of($name)] && $kind_of($name) eq "tree"} {
      if {$direct} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          dict for {unit count} [clock_sinks [$next getNet] 0] {
            dict incr units $unit $count
          }
        }
      }
    } elseif {[set unit [unit_of $name]] ne ""} {
      dict incr units $unit
    }
  }
  set clock_memo($key) $units
  return $units
}

# the split: each instance's parts, shared out to units
set kinds {macro_clock macro_other stated tree gate register_clock register_other combinational leakage}
array set kind_title {
  macro_clock {memory clock pins}
  macro_other {memories, other pins}
  stated {memories, stated power}
  tree {clock-tree buffers}
  gate {clock gates}
  register_clock {register clock pins}
  register_other {registers, other pins}
  combinational combinational
  leakage leakage
}
set units_seen {}
set memories {}
foreach {inst name} $instances {
  set kind $kind_of($name)
  if {$kind eq "physical"} {
    continue
  }
  lassign $signoff_power($name) internal switching leakage
  set dynamic [expr {1e3 * ($internal + $switching)}]
  set leakage [expr {1e3 * $leakage}]
  set parts [dict create leakage $leakage]
  switch $kind {
    macro {
      set master $signoff_cell($name)
      if {![dict exists $stated $master]} {
        fail "$limits_file states no power for the memory $master ($name)"
      }
      dict set parts macro_clock $clock_pin_mw($name)
      dict set parts macro_other [expr {$dynamic - $clock_pin_mw($name)}]
      dict set parts stated [dict get $stated $master]
      lappend memories $name
      set memory_other($name) [expr {$dynamic - $clock_pin_mw($name)}]
      set memory_leakage($name) $leakage
    }
    register {
      dict set parts register_clock $clock_pin_mw($name)
      dict set parts register_other [expr {$dynamic - $clock_pin_mw($name)}]
      set unit [unit_of $name]
      set changes [expr {$clock_density($name) > 0 ? min(1.0, 2.0 * $output_density($name) / $clock_density($name)) : 1.0}]
      accumulate registers $unit 1
      if {[clock_gated [[[sta::sta_to_db_inst $inst] findITerm $clock_port($name)] getNet]]} {
        accumulate gated_mw $unit $clock_pin_mw($name)
      } else {
        accumulate registers_ungated $unit 1
        accumulate ungated_mw $unit $clock_pin_mw($name)
      }
      accumulate held_mw $unit [expr {$clock_pin_mw($name) * (1.0 - $changes)}]
      accumulate register_other_mw $unit [expr {$dynamic - $clock_pin_mw($name)}]
      if {$unit eq "memories" && [regexp {^(.*_memory)\.} $name -> wrapper] && ![string match *read_pending* $name]} {
        accumulate wrapper_data_mw $wrapper $clock_pin_mw($name)
      }
    }
    tree {
      dict set parts tree $dynamic
      set gated 0
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          set gated [clock_gated [$iterm getNet]]
        }
      }
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach {direct table} [expr {$gated ? {0 tree_mw} : {0 tree_mw 1 leaf_mw}}] {
            set sinks [clock_sinks [$iterm getNet] $direct]
            set weight [tcl::mathop::+ 0 {*}[dict values $sinks]]
            dict for {unit count} $sinks {
              accumulate $table $unit [expr {$dynamic * $count / double($weight)}]
            }
          }
        }
      }
    }
    default {
      dict set parts $kind $dynamic
    }
  }
  set flavour [expr {$kind eq "macro" ? "memories" : [regsub {^.*_ASAP7_75t_} $signoff_cell($name) {}]}]
  accumulate leakage_mw $flavour $leakage
  set weight [tcl::mathop::+ 0 {*}[dict values $shares($name)]]
  dict for {part value} $parts {
    dict for {unit count} $shares($name) {
      if {$unit ni $units_seen} {
        lappend units_seen $unit
      }
      accumulate split "$unit,$part" [expr {$value * $count / double($weight)}]
      accumulate kind_total $part [expr {$value * $count / double($weight)}]
      accumulate unit_total $unit [expr {$value * $count / double($weight)}]
    }
  }
}
set total [tcl::mathop::+ 0.0 {*}[lmap kind $kinds { sum_of kind_total $kind }]]

set order {u_ingress u_front u_estimator.g_lane u_estimator.u_regfile u_estimator.u_sequencer u_estimator.u_recombine
           u_estimator.u_pyramid u_estimator.u_coefbuf u_estimator.u_loader u_estimator u_correct u_rowcache
           u_egress u_axil u_window u_control {reset synchronizers} memories {spare cells} {clock tree} ports}
foreach unit $units_seen {
  if {$unit ni $order} {
    lappend order $unit
  }
}

set core_density [lindex [get_property [get_ports core_clk] activity] 0]
set report [open $report_file w]
puts $report "power split of $run ($design_name), core_clk at [format %.4f [expr {$core_density / 2e9}]] GHz"
puts $report [format "sign-off power %.3f mW, parts %.3f mW" $signoff_mw $total]
puts $report [format "this session against sign-off: %+.5f mW in all, largest instance difference %.3g mW" \
  $session_difference [expr {1e3 * $largest_difference}]]
puts $report "cells given to no unit: $unattributed"

puts $report "\nby kind"
puts $report [format "%-28s %9s %7s" kind mW share]
foreach kind $kinds {
  set value [sum_of kind_total $kind]
  puts $report [format "%-28s %9.3f %6.1f%%" $kind_title($kind) $value [expr {100.0 * $value / $total}]]
}
puts $report [format "%-28s %9.3f" all $total]

puts $report "\nby unit (mW)"
puts $report [format "%-24s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" unit "mem clk" "mem oth" stated tree gates \
  "reg clk" "reg oth" comb leakage total]
foreach unit $order {
  if {$unit ni $units_seen} {
    continue
  }
  set line [format "%-24s" $unit]
  foreach kind $kinds {
    append line [format " %8.3f" [sum_of split "$unit,$kind"]]
  }
  puts $report [format "%s %8.3f" $line [sum_of unit_total $unit]]
}

puts $report "\nmemories (mW; clock-pin energy in pJ per edge; data: the wrapper's read-data register clock pins)"
puts $report [format "%-36s %-18s %8s %8s %8s %8s %8s %8s" instance cell "clk pin" "pJ/edge" other leakage stated data]
foreach name [lsort $memories] {
  set wrapper [regsub {\.u_macro$} $name {}]
  puts $report [format "%-36s %-18s %8.3f %8.3f %8.3f %8.3f %8.1f %8.3f" $name $signoff_cell($name) $clock_pin_mw($name) \
    [expr {1e9 * $clock_pin_mw($name) / $clock_density($name)}] $memory_other($name) $memory_leakage($name) \
    [dict get $stated $signoff_cell($name)] [sum_of wrapper_data_mw $wrapper]]
}

puts $report "\nregister clocking by unit (mW)"
puts $report "ungated: clock pins of registers whose clock passes no clock gate; gated: of the others"
puts $report "held: clock-pin power in the cycles in which a register's output does not change"
puts $report "tree: clock-tree buffers shared out by the clock pins they reach"
puts $report "leaf: buffers on an ungated clock that drive clock pins, shared out by those pins"
puts $report [format "%-24s %9s %8s %9s %9s %9s %9s %9s %9s" unit registers ungated ungated gated held "reg oth" tree leaf]
foreach unit $order {
  if {![info exists registers($unit)] && ![info exists tree_mw($unit)]} {
    continue
  }
  puts $report [format "%-24s %9d %8d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $unit \
    [expr {int([sum_of registers $unit])}] [expr {int([sum_of registers_ungated $unit])}] \
    [sum_of ungated_mw $unit] [sum_of gated_mw $unit] [sum_of held_mw $unit] [sum_of register_other_mw $unit] \
    [sum_of tree_mw $unit] [sum_of leaf_mw $unit]]
}

puts $report "\nleakage by threshold flavour (mW)"
foreach flavour [lsort [array names leakage_mw]] {
  puts $report [format "%-10s %8.4f" $flavour $leakage_mw($flavour)]
}

# savings predicted from the access counts, at this run's clock and activity
if {$counts_file ne ""} {
  puts $report "\npredictions from $counts_file ($cycles cycles of the workload run)"
  puts $report "memory clock gating: each macro clocked on its access cycles alone"
  puts $report [format "%-36s %9s %7s %9s %9s %9s" memory accesses share "clk now" after saving]
  set saving_sum 0.0
  foreach name [lsort $memories] {
    set wrapper [regsub {\.u_macro$} $name {}]
    if {![info exists counted(access,$wrapper)]} {
      fail "$counts_file gives no access count of $wrapper"
    }
    set share [expr {double($counted(access,$wrapper)) / $cycles}]
    set after [expr {$clock_pin_mw($name) * $share}]
    set saving_sum [expr {$saving_sum + $clock_pin_mw($name) - $after}]
    puts $report [format "%-36s %9d %6.2f%% %9.3f %9.3f %9.3f" $wrapper $counted(access,$wrapper) [expr {100.0 * $share}] \
      $clock_pin_mw($name) $after [expr {$clock_pin_mw($name) - $after}]]
  }
  puts $report [format "%-36s %9s %7s %9.3f %9.3f %9.3f" all "" "" [sum_of kind_total macro_clock] \
    [expr {[sum_of kind_total macro_clock] - $saving_sum}] $saving_sum]

  puts $report "\nread-data registers of the wrappers clocked on the cycle after a read alone"
  puts $report [format "%-36s %9s %7s %9s %9s" memory reads share "clk now" saving]
  set saving_sum 0.0
  set data_sum 0.0
  foreach name [lsort $memories] {
    set wrapper [regsub {\.u_macro$} $name {}]
    set data_sum [expr {$data_sum + [sum_of wrapper_data_mw $wrapper]}]
    if {![info exists counted(read,$wrapper)]} {
      fail "$counts_file gives no read count of $wrapper"
    }
    set share [expr {double($counted(read,$wrapper)) / $cycles}]
    set saving [expr {[sum_of wrapper_data_mw $wrapper] * (1.0 - $share)}]
    set saving_sum [expr {$saving_sum + $saving}]
    puts $report [format "%-36s %9d %6.2f%% %9.3f %9.3f" $wrapper $counted(read,$wrapper) [expr {100.0 * $share}] \
      [sum_of wrapper_data_mw $wrapper] $saving]
  }
  puts $report [format "%-36s %9s %7s %9.3f %9.3f" all "" "" $data_sum $saving_sum]

  puts $report "\nunits gated while idle: the ungated registers' clock pins and the leaf buffers in the idle share"
  puts $report "the estimator's units are idle while it is not busy, the pixel path's while no beat enters"
  puts $report [format "%-24s %7s %9s %9s %9s" unit idle ungated leaf saving]
  foreach {group idle} [list estimator [expr {1.0 - double($counted(busy,u_estimator)) / $cycles}] \
                             {pixel path} [expr {1.0 - double($counted(beat,vgc_top)) / $cycles}]] {
    set group_saving 0.0
    foreach unit $order {
      if {$group eq "estimator" ? ![string match u_estimator.* $unit] : $unit ni {u_ingress u_front u_correct u_rowcache u_egress}} {
        continue
      }
      set saving [expr {$idle * ([sum_of ungated_mw $unit] + [sum_of leaf_mw $unit])}]
      set group_saving [expr {$group_saving + $saving}]
      puts $report [format "%-24s %6.1f%% %9.3f %9.3f %9.3f" $unit [expr {100.0 * $idle}] \
        [sum_of ungated_mw $unit] [sum_of leaf_mw $unit] $saving]
    }
    puts $report [format "%-24s %7s %9s %9s %9.3f" $group "" "" "" $group_saving]
  }

  set logic_leakage [expr {[sum_of kind_total leakage] - [sum_of leakage_mw memories]}]
  puts $report [format "\nleakage of the logic %.3f mW, of it SLVT %.3f mW, LVT %.3f mW" \
    $logic_leakage [sum_of leakage_mw SL] [sum_of leakage_mw L]]
}
close $report

if {abs($total - $signoff_mw) > 0.005} {
  fail [format "the parts sum to %.3f mW, and sign-off gives %.3f mW" $total $signoff_mw]
}
puts [format "PASS power_split: %s %.3f mW in parts against sign-off's %.3f mW (%s)" \
  $design_name $total $signoff_mw $report_file]
