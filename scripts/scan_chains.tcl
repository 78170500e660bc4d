source flow/settings.tcl

set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAIN_FILE)
set chain_report $::env(SCAN_CHAIN_REPORT)
set chain_count $::env(SCAN_CHAIN_COUNT)
if {![file readable $netlist]} {
  puts "FAIL scan_chains: no netlist $netlist"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design [expr {[info exists ::env(SCAN_TOP)] ? $::env(SCAN_TOP) : $top_module}]
set block [ord::get_db_block]

set faults {}
proc fault {message} {
  global faults
  lappend faults $message
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {
    SDFH* scan_flop DFF* flop DLL* lockup_latch ICG* clock_gate
    BUF* buffer HB* buffer INV* inverter CKINV* inverter
  } {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the port that clocks a pin, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_root {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[dict exists $clock_of_net $key]} {
    return [dict get $clock_of_net $key]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    switch [kind $driver] {
      buffer - inverter {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
      clock_gate {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      }
    }
  }
  dict set clock_of_net $key $root
  return $root
}

# next stage of a chain from a net: the scan inputs and chain outputs that it
# reaches through buffers, inverters and lockup latches, each with its
# inversion and whether a latch was passed
proc chain_sinks {net inverted latched} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted $latched]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      scan_flop {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inverted $latched]
        }
      }
      buffer {
        lappend found {*}[chain_sinks [output_net $inst] $inverted $latched]
      }
      inverter {
        lappend found {*}[chain_sinks [output_net $inst] [expr {!$inverted}] $latched]
      }
      lockup_latch {
        if {$pin eq "D"} {
          lappend found {*}[chain_sinks [output_net $inst] $inverted 1]
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set head [$block findBTerm "scan_in\[$index\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    fault "chain $index: no net on scan_in\[$index\]"
    continue
  }
  set net [$head getNet]
  set inverted 0
  set length 0
  set clocks {}
  set previous_clock ""
  set first ""
  set last ""
  set end ""
  while {1} {
    set sinks [chain_sinks $net 0 0]
    if {[llength $sinks] != 1} {
      fault "chain $index: after [expr {$last eq {} ? {scan_in} : [$last getName]}] the chain reaches [llength $sinks] scan inputs or outputs"
      break
    }
    lassign [lindex $sinks 0] type object through latched
    set inverted [expr {$inverted ^ $through}]
    if {$type eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fault "chain $index: $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $index
    set clock [clock_root [[$object findITerm CLK] getNet]]
    if {$clock eq ""} {
      fault "chain $index: no clock port found for $name"
    }
    # a change of clock needs a lockup latch, whose low phase holds the bit
    # against the later tree
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
      fault "chain $index: $name on $clock follows a flop on $previous_clock with no lockup latch"
    }
    if {$clock ne $previous_clock} {
      lappend clocks $clock
    }
    set previous_clock $clock
    # the flop's only output is QN
    set inverted [expr {!$inverted}]
    incr length
    if {$first eq ""} {
      set first $object
    }
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $index: $name drives nothing"
      break
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    fault "chain $index: starts at scan_in\[$index\] but ends at $end"
  }
  lappend chains [list $index $length $inverted [join $clocks ,] [$first getName] [$last getName]]
}

# every scan flop on exactly one chain, and no plain flop left
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  switch [kind $inst] {
    scan_flop {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        fault "scan flop [$inst getName] is on no chain"
      }
    }
    flop {
      incr plain_flops
    }
  }
}
if {$plain_flops > 0} {
  fault "$plain_flops flops have no scan twin"
}

# the stitching report, where there is one, must tell the same lengths
set reported [dict create]
if {$chain_report ne ""} {
  if {![file readable $chain_report]} {
    fault "no chain report $chain_report"
  } else {
    set channel [open $chain_report]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^chain (\d+): (\d+) flops, } $line -> index length]} {
        fault "chain report line not understood: $line"
        continue
      }
      dict set reported $index $length
    }
    close $channel
    if {[dict size $reported] != $chain_count} {
      fault "the chain report gives [dict size $reported] chains, not $chain_count"
    }
  }
}

set channel [open $chain_file w]
foreach chain $chains {
  lassign $chain index length inverted clocks first last
  puts $channel "$index $length $inverted"
  puts [format "chain %2d: %5d flops, %s, clock %s, %s to %s" $index $length \
    [expr {$inverted ? "inverting" : "not inverting"}] $clocks $first $last]
  if {[dict exists $reported $index] && [dict get $reported $index] != $length} {
    fault "chain $index: the netlist holds $length flops, the chain report [dict get $reported $index]"
  }
}
close $channel
puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"

if {[llength $chains] != $chain_count} {
  fault "[llength $chains] of $chain_count chains traced"
}
if {$faults ne {}} {
  foreach message [lrange $faults 0 19] {
    puts "fault: $message"
  }
  puts "FAIL scan_chains: [llength $faults] fault(s) in $netlist"
  exit 1
}
puts "PASS scan_chains: $chain_count chains traced through [dict size $on_chain] scan flops"
