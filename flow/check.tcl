source flow/settings.tcl
set build $::env(BUILD_DIR)

read_views
read_db $::env(CHECK_DB)
read_constraints

set block [ord::get_db_block]
set faults {}

# every endpoint timed, every clock pin clocked, no loop
tee -variable setup {check_setup -verbose}
set gaps [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $setup]
if {$gaps ne {}} {
  lappend faults "the constraints leave gaps: [join [lmap gap $gaps {string range $gap 9 end}] {; }]"
}

# memories: fixed, inside the core, on the manufacturing grid, in an allowed
# orientation, apart
set core [$block getCoreArea]
set grid_dbu [[[ord::get_db] getTech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend memories $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "memory $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "memory $name stands [$inst getOrient]; only R0 and MY keep its M4 pins reachable"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "memory $name leaves the core"
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    lappend faults "memory $name is off the manufacturing grid"
  }
}
foreach first $memories {
  foreach second $memories {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "memories [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins: each on its net, and each net whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are open"
}
# the rails meet the cells only once they are legal, so before that the grid alone
# is checked
set grid_options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "the $net grid is not whole: $message"
  }
}

if {$faults ne {}} {
  error "[llength $faults] faults:\n[join $faults \n]"
}
puts "checks passed: constraints, memories, supplies"
