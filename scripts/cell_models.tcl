# writes a model for every LVT and SLVT cell of a netlist that has no model of
# its own, as a shell around the kit's RVT model of the same function; the kit
# ships RVT models only
lassign $argv netlist output
set kit_models [glob $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]
set own_models [lrange $argv 2 end]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ports of each kit module, in order, with their directions
set kit_ports [dict create]
foreach path $kit_models {
  foreach text [lrange [split [string map {endmodule \x01} [read_text $path]] \x01] 0 end-1] {
    if {![regexp {module\s+(\w+)\s*\([^)]*\);(.*)$} $text -> name body]} {
      continue
    }
    set ports {}
    foreach {line direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
      foreach port [split $names ,] {
        lappend ports [string trim $port] $direction
      }
    }
    dict set kit_ports $name $ports
  }
}

set defined {}
foreach path $own_models {
  lappend defined {*}[regexp -all -inline -line {^\s*module\s+(\w+)} [read_text $path]]
}

set masters [lsort -unique [lmap {whole master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s} [read_text $netlist]] {set master}]]

set missing {}
set shells {}
foreach master $masters {
  if {$master in $defined} {
    continue
  }
  # taps, fill and decap have no function
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend shells "module $master;\nendmodule\n"
    continue
  }
  regexp {^(.*)_(L|R|SL)$} $master -> base flavour
  set twin ${base}_R
  if {![dict exists $kit_ports $twin]} {
    lappend missing $master
    continue
  }
  if {$flavour eq "R"} {
    continue
  }
  set ports [dict get $kit_ports $twin]
  set lines [list "module $master ([join [dict keys $ports] {, }]);"]
  dict for {port direction} $ports {
    lappend lines "  $direction $port;"
  }
  set connections [lmap port [dict keys $ports] {string cat . $port ( $port )}]
  lappend lines "  $twin base ([join $connections {, }]);" endmodule ""
  lappend shells [join $lines \n]
}

if {$missing ne {}} {
  puts "no model for [llength $missing] cells: [join $missing {, }]"
  exit 1
}
set channel [open $output w]
puts $channel "// written by scripts/cell_models.tcl from $netlist\n"
puts -nonewline $channel [join $shells \n]
close $channel
puts "[llength $masters] cells in $netlist, [llength $shells] shells written to $output"
