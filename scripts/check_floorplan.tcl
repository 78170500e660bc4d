namespace eval flow {
  source flow/settings.tcl
}

# targets; the outline, rows and utilization band are the floorplan's own
set strip_master fakeram7_2048x39
set strip_orientations {R0 MY}
set band_orientations {R0 MY}
set edge_memories {column_accumulators west row_cache east}
set least_halo 2.0
set least_pin_side_halo 10.0
set top_signal_level 7
set pin_sides {
  s_axis_* west
  m_axis_* east
  s_axil_* north
  core_clk north
  axil_clk north
  core_rst_n north
  axil_rst_n north
  scan_* south
}
set scan_chains 16

# misses listed as pending (floorplan.ITEM) are reported and do not fail the
# check, and a listed item that holds fails until its row is removed
set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "signoff/pending"}]
set pending [dict create]
if {[file exists $pending_file]} {
  set listing [open $pending_file]
  while {[gets $listing line] >= 0} {
    if {[regexp {^floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $listing
}

set passed 0
set failed 0
set open 0

proc verdict {item holds text} {
  if {$holds && [dict exists $::pending $item]} {
    puts "FAIL $item: $text, yet signoff/pending still lists it"
    incr ::failed
  } elseif {$holds} {
    puts "PASS $item: $text"
    incr ::passed
  } elseif {[dict exists $::pending $item]} {
    puts "OPEN $item: $text (pending: [dict get $::pending $item])"
    incr ::open
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

proc listed {names} {
  set count [llength $names]
  if {$count > 6} {
    return "[join [lrange $names 0 5] {, }] and [expr {$count - 6}] more"
  }
  return [join $names {, }]
}

proc top_level {range} {
  if {![regexp {^M(\d+)-M(\d+)$} $range -> bottom top]} {
    error "layer range '$range' is not of the form Mn-Mm"
  }
  return $top
}

# the flow's settings
set settings_problems {}
foreach name {floorplan floorplan_name core_rows core_sites core_margin site_width row_height macro_halo pin_side_halo signal_layers clock_layers scan_chains memory_count memory_roles} {
  if {![info exists flow::$name]} {
    puts "FAIL settings: the flow's settings have no $name"
    exit 1
  }
}
set floorplan_name $flow::floorplan_name
if {![dict exists $flow::floorplan utilization]} {
  puts "FAIL settings: floorplan $floorplan_name has no utilization band"
  exit 1
}
if {[dict exists $flow::floorplan aspect] == [dict exists $flow::floorplan slot]} {
  puts "FAIL settings: floorplan $floorplan_name needs either an aspect or a slot"
  exit 1
}
set utilization_band [dict get $flow::floorplan utilization]
set expected_core [list [expr {$flow::core_sites * $flow::site_width}] [expr {$flow::core_rows * $flow::row_height}]]
set expected_die [lmap size $expected_core { expr {$size + 2 * $flow::core_margin} }]

# the mainline's die keeps its aspect, the derivative's fits its slot
proc outline_holds {width height} {
  if {[dict exists $flow::floorplan aspect]} {
    return [expr {abs($width / $height / [dict get $flow::floorplan aspect] - 1) <= 0.001}]
  }
  lassign [dict get $flow::floorplan slot] slot_width slot_height
  return [expr {$width <= $slot_width + 0.0005 && $height <= $slot_height + 0.0005}]
}

proc outline_goal {} {
  if {[dict exists $flow::floorplan aspect]} {
    return "at [dict get $flow::floorplan aspect] to 1"
  }
  return [format "within the slot of %.3f x %.3f um" {*}[dict get $flow::floorplan slot]]
}

if {![outline_holds {*}$expected_die]} {
  lappend settings_problems [format "core_sites and core_rows give a die of %.3f x %.3f um, not %s" {*}$expected_die [outline_goal]]
}
if {$flow::macro_halo < $least_halo} {
  lappend settings_problems "macro_halo is $flow::macro_halo um"
}
if {$flow::pin_side_halo < $least_pin_side_halo} {
  lappend settings_problems "pin_side_halo is $flow::pin_side_halo um"
}
if {$flow::scan_chains != $scan_chains} {
  lappend settings_problems "scan_chains is $flow::scan_chains"
}
foreach name {signal_layers clock_layers} {
  if {[top_level [set flow::$name]] > $top_signal_level} {
    lappend settings_problems "$name reach [set flow::$name]"
  }
}
verdict settings [expr {$settings_problems eq {}}] \
  [expr {$settings_problems eq {} ? "floorplan $floorplan_name, core of $flow::core_rows rows by $flow::core_sites sites, die [format {%.3f x %.3f} {*}$expected_die] um [outline_goal], halos 2 and 10 um, 16 scan chains, signals $flow::signal_layers, clocks $flow::clock_layers" : "floorplan $floorplan_name: [join $settings_problems {; }]"}]

# the layout
if {![info exists ::env(FLOORPLAN_DEF)] || ![file exists $::env(FLOORPLAN_DEF)]} {
  puts "FAIL read: set FLOORPLAN_DEF to a DEF that exists"
  exit 1
}
read_lef $flow::tech_lef
foreach lef [concat $flow::cell_lefs $flow::macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# outline
verdict outline [expr {[outline_holds $die_width $die_height] && abs($die_width - [lindex $expected_die 0]) < 0.0005 && abs($die_height - [lindex $expected_die 1]) < 0.0005}] \
  [format "die %.3f x %.3f um at %.4f to 1, %s wants %.3f x %.3f um %s" $die_width $die_height [expr {$die_width / $die_height}] $floorplan_name {*}$expected_die [outline_goal]]

set rows [expr {round($core_height / $flow::row_height)}]
verdict core_rows [expr {$rows == $flow::core_rows && abs($core_width - [lindex $expected_core 0]) < 0.0005 && abs($core_height - [lindex $expected_core 1]) < 0.0005}] \
  [format "core %.3f x %.3f um, %d rows of %.3f um" $core_width $core_height $rows $flow::row_height]

# utilization of cells and memories, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_band least most
verdict utilization [expr {$utilization >= $least && $utilization <= $most}] \
  [format "%.2f %% (cells %.1f um2, memories %.1f um2), %s's band %.0f to %.0f %%" [expr {100 * $utilization}] $cell_area $macro_area $floorplan_name [expr {100 * $least}] [expr {100 * $most}]]

# memories
set unplaced {}
set placed {}
foreach inst $macros {
  if {[$inst isPlaced]} {
    lappend placed $inst
  } else {
    lappend unplaced [$inst getName]
  }
}
verdict macros_placed [expr {$unplaced eq {} && [llength $macros] == $flow::memory_count}] \
  "[llength $macros] memories, [llength $unplaced] unplaced[expr {$unplaced eq {} ? {} : ": [listed $unplaced]"}]"

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# fakeram pins lie on the west edge of the master, so R0 and MX face west
proc pin_side {orientation} {
  return [expr {$orientation in {R0 MX} ? "west" : "east"}]
}

if {[dict get $flow::floorplan memories] ne "south_band"} {
  # a strip stands on the south or north core edge, and the core may be
  # taller than the strip where the cells need it
  set badly_turned {}
  set short_strips {}
  set strip_gaps {}
  set strips 0
  foreach inst $placed {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $strip_master} {
      continue
    }
    incr strips
    set orientation [$inst getOrient]
    if {$orientation ni $strip_orientations} {
      lappend badly_turned "$name $orientation"
    }
    set box [$inst getBBox]
    set gap_below [expr {[um [$box yMin]] - $core_bottom}]
    set gap_above [expr {$core_top - [um [$box yMax]]}]
    set inside [expr {[um [$box xMin]] >= $core_left && [um [$box xMax]] <= $core_right && $gap_below >= 0 && $gap_above >= 0}]
    if {!$inside || min($gap_below, $gap_above) >= $flow::row_height} {
      lappend short_strips [format "%s spans %.3f to %.3f um" $name [um [$box yMin]] [um [$box yMax]]]
    } else {
      lappend strip_gaps [format %.2f [expr {max($gap_below, $gap_above)}]]
    }
  }
  verdict strip_orientation [expr {$strips == 3 && $badly_turned eq {}}] \
    "$strips strips of $strip_master, [expr {$badly_turned eq {} ? {all R0 or MY} : [listed $badly_turned]}]"
  verdict strip_span [expr {$strips == 3 && $short_strips eq {}}] \
    [expr {$short_strips eq {} ? "every strip stands inside the core on its south or north edge, with [join [lsort -unique $strip_gaps] { and }] um to the other" : [listed $short_strips]}]
} else {
  # memories by the flow's roles: the column accumulators and row cache stand
  # against the side edges, every other memory in the band
  proc memory_role {inst} {
    foreach {role master pattern} $flow::memory_roles {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        return $role
      }
    }
    return ""
  }

  set badly_turned {}
  set band {}
  set side_memories [dict create]
  set roleless {}
  foreach inst $placed {
    set orientation [$inst getOrient]
    if {$orientation ni $band_orientations} {
      lappend badly_turned "[$inst getName] $orientation"
    }
    set role [memory_role $inst]
    if {$role eq ""} {
      lappend roleless [$inst getName]
    } elseif {[dict exists $edge_memories $role]} {
      dict lappend side_memories $role $inst
    } else {
      lappend band $inst
    }
  }
  verdict band_orientation [expr {$placed ne {} && $badly_turned eq {}}] \
    "[llength $placed] memories, [expr {$badly_turned eq {} ? {all R0 or MY} : [listed $badly_turned]}]"

  # the band stands in columns: the lowest memory of each on the south core
  # edge with no row below it, and each other closer than a halo to the one
  # below, so that no cell stands between them
  set columns [dict create]
  set band_top $core_bottom
  foreach inst $band {
    lassign [box_um $inst] x0 y0 x1 y1
    dict lappend columns [format "%.3f %.3f" $x0 $x1] $inst
    set band_top [expr {max($band_top, $y1)}]
  }
  set floating [lmap name $roleless { string cat "$name has no memory role" }]
  set stacked 0
  set stack_gap 0.0
  foreach inst $band {
    lassign [box_um $inst] x0 y0 x1 y1
    set below [expr {$y0 - $core_bottom}]
    if {$x0 >= $core_left && $x1 <= $core_right && $below >= 0 && $below < $flow::row_height} {
      continue
    }
    set resting ""
    foreach other [dict get $columns [format "%.3f %.3f" $x0 $x1]] {
      set gap [expr {$y0 - [lindex [box_um $other] 3]}]
      if {$other ne $inst && $gap >= 0 && $gap < $least_halo} {
        set resting $gap
      }
    }
    if {$resting ne ""} {
      incr stacked
      set stack_gap [expr {max($stack_gap, $resting)}]
    } else {
      lappend floating [format "%s spans %.3f to %.3f um, on neither the core edge nor a memory" [$inst getName] $y0 $y1]
    }
  }
  verdict band_span [expr {$band ne {} && $floating eq {}}] \
    [expr {$floating eq {} ? "[llength $band] memories in [dict size $columns] columns on the south core edge, [format "%d of them within %.2f um of the one below, up to %.3f um" $stacked $stack_gap $band_top]" : [listed $floating]}]

  # the small memories against their side edges above the band, pins inward
  set astray {}
  foreach {role edge} $edge_memories {
    set label [string map {_ " "} $role]
    set found [expr {[dict exists $side_memories $role] ? [dict get $side_memories $role] : {}}]
    if {[llength $found] != 1} {
      lappend astray "[llength $found] $label"
      continue
    }
    set inst [lindex $found 0]
    lassign [box_um $inst] x0 y0 x1 y1
    set gap [expr {$edge eq "west" ? $x0 - $core_left : $core_right - $x1}]
    set reasons {}
    if {$gap < 0 || $gap >= $flow::site_width} {
      lappend reasons [format "%.3f um from the %s core edge" $gap $edge]
    }
    if {[pin_side [$inst getOrient]] eq $edge} {
      lappend reasons "pins toward the $edge edge"
    }
    if {$y0 < $band_top} {
      lappend reasons [format "from %.3f um, below the band's top at %.3f um" $y0 $band_top]
    }
    if {$y1 > $core_top} {
      lappend reasons [format "up to %.3f um, above the core" $y1]
    }
    if {$reasons ne {}} {
      lappend astray "$label [join $reasons { and }]"
    }
  }
  verdict edge_memories [expr {$astray eq {}}] \
    [expr {$astray eq {} ? "[join [lmap {role edge} $edge_memories { string cat [string map {_ " "} $role] " against the $edge core edge" }] {, }], pins toward the core, above the band" : [listed $astray]}]
}

# keep-outs: the halo around each memory and the wider channel on its pin
# side, clipped to the core
set legal 1
foreach cell $cells {
  set box [$cell getBBox]
  if {![$cell isPlaced] || ([$box xMin] - [$core xMin]) % round($flow::site_width * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round($flow::row_height * $dbu) != 0} {
    set legal 0
    break
  }
}

proc clipped {left bottom right top} {
  list [expr {max($left, $::core_left)}] [expr {max($bottom, $::core_bottom)}] \
    [expr {min($right, $::core_right)}] [expr {min($top, $::core_top)}]
}

set regions {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  lappend regions halo $inst [clipped [expr {$x0 - $least_halo}] [expr {$y0 - $least_halo}] \
    [expr {$x1 + $least_halo}] [expr {$y1 + $least_halo}]]
  if {[pin_side [$inst getOrient]] eq "west"} {
    lappend regions channel $inst [clipped [expr {$x0 - $least_pin_side_halo}] [expr {$y0 - $least_halo}] $x0 [expr {$y1 + $least_halo}]]
  } else {
    lappend regions channel $inst [clipped $x1 [expr {$y0 - $least_halo}] [expr {$x1 + $least_pin_side_halo}] [expr {$y1 + $least_halo}]]
  }
}

# a keep-out holds where no row reaches into it or a hard placement blockage
# covers it
set rows_boxes [lmap row [$block getRows] { $row getBBox }]
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_boxes [$blockage getBBox]
  }
}

proc open_to_cells {region} {
  lassign $region left bottom right top
  foreach box $::hard_boxes {
    if {[um [$box xMin]] <= $left && [um [$box yMin]] <= $bottom && [um [$box xMax]] >= $right && [um [$box yMax]] >= $top} {
      return 0
    }
  }
  foreach box $::rows_boxes {
    if {[um [$box xMin]] < $right && [um [$box xMax]] > $left && [um [$box yMin]] < $top && [um [$box yMax]] > $bottom} {
      return 1
    }
  }
  return 0
}

set unguarded(halo) {}
set unguarded(channel) {}
foreach {kind inst region} $regions {
  lassign $region left bottom right top
  if {$right > $left && $top > $bottom && [open_to_cells $region]} {
    lappend unguarded($kind) [$inst getName]
  }
}
set openings [concat $unguarded(halo) $unguarded(channel)]
verdict keepouts [expr {$openings eq {}}] \
  "[llength $unguarded(halo)] halos of $least_halo um and [llength $unguarded(channel)] pin-side channels of $least_pin_side_halo um open to cells[expr {$openings eq {} ? {} : ": [listed [lsort -unique $openings]]"}]"

# cells inside a keep-out, once the placement is legal
if {$legal} {
  set intruders(halo) {}
  set intruders(channel) {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach {kind inst region} $regions {
      lassign $region left bottom right top
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        lappend intruders($kind) "[$cell getName] by [$inst getName]"
        break
      }
    }
  }
  set intrusions [concat $intruders(halo) $intruders(channel)]
  verdict keepout_cells [expr {$intrusions eq {}}] \
    "[llength $intruders(halo)] cells within $least_halo um of a memory, [llength $intruders(channel)] within $least_pin_side_halo um of its pin side[expr {$intrusions eq {} ? {} : ": [listed $intrusions]"}]"
} else {
  puts "NOTE keepout_cells: the placement is not legal yet, so cells are judged only on a legal one"
}

# pins
proc edge_of {box} {
  set gaps [list \
    west [expr {[$box xMin] - [$::die xMin]}] \
    east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}]]
  set nearest ""
  set least ""
  foreach {edge gap} $gaps {
    if {$least eq "" || $gap < $least} {
      set nearest $edge
      set least $gap
    }
  }
  return [expr {$least == 0 ? $nearest : "inside"}]
}

set wrong_side {}
set unplaced_pins {}
set high_pins {}
set unmatched {}
set pin_places {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {$boxes eq {}} {
    lappend unplaced_pins $name
    continue
  }
  foreach box $boxes {
    set edge [edge_of $box]
    if {$edge ne $wanted} {
      lappend wrong_side "$name $edge"
      break
    }
  }
  foreach box $boxes {
    set edge [edge_of $box]
    set along [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    lappend pin_places $name $edge [expr {[um $along] / 2}]
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_signal_level} {
      lappend high_pins "$name [$layer getName]"
      break
    }
  }
}
verdict pins_placed [expr {$unplaced_pins eq {} && $unmatched eq {}}] \
  "$pin_count signal pins, [llength $unplaced_pins] unplaced, [llength $unmatched] with no side in the plan[expr {$unplaced_pins eq {} && $unmatched eq {} ? {} : ": [listed [concat $unplaced_pins $unmatched]]"}]"
verdict pin_sides [expr {$wrong_side eq {}}] \
  [expr {$wrong_side eq {} ? "stream in west, stream out east, AXI4-Lite, clocks and resets north, scan south" : [listed $wrong_side]}]

# no pin in front of a memory: along an edge, within the span and halo of a
# memory that stands within a pin-side channel's width of that edge
set spans {}
foreach inst $placed {
  lassign [box_um $inst] x0 y0 x1 y1
  foreach {edge gap low high} [list west [expr {$x0 - $core_left}] $y0 $y1 east [expr {$core_right - $x1}] $y0 $y1 \
      south [expr {$y0 - $core_bottom}] $x0 $x1 north [expr {$core_top - $y1}] $x0 $x1] {
    if {$gap < $least_pin_side_halo} {
      lappend spans $edge [expr {$low - $least_halo}] [expr {$high + $least_halo}] [$inst getName]
    }
  }
}
set in_front {}
foreach {name edge along} $pin_places {
  foreach {memory_edge low high memory} $spans {
    if {$edge eq $memory_edge && $along > $low && $along < $high} {
      lappend in_front [format "%s at %.3f um before %s" $name $along $memory]
      break
    }
  }
}
set edge_memory_count [llength [lsort -unique [lmap {edge low high memory} $spans { set memory }]]]
verdict pins_clear [expr {$in_front eq {}}] \
  [expr {$in_front eq {} ? "no signal pin before the span and $least_halo um halo of the $edge_memory_count memories within $least_pin_side_halo um of a core edge" : "[llength $in_front] of $pin_count signal pins in front of a memory: [listed $in_front]"}]

# signal layers: pins, and any routed wire of a signal net
set high_wires {}
set def [open $::env(FLOORPLAN_DEF)]
set in_nets 0
set net ""
while {[gets $def line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END\s+NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net
    if {[regexp {(?:ROUTED|NEW)\s+M(\d+)} $line -> level] && $level > $top_signal_level} {
      lappend high_wires $net
    }
  }
}
close $def
set high_wires [lsort -unique $high_wires]
verdict signal_layers [expr {$high_pins eq {} && $high_wires eq {}}] \
  "[llength $high_pins] pins and [llength $high_wires] nets above M$top_signal_level[expr {$high_pins eq {} && $high_wires eq {} ? {} : ": [listed [concat $high_pins $high_wires]]"}]"

# scan chains: each scan_in reaches its scan_out through scan flops, SI to QN,
# with only buffers and inverters between them
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# timing repair may use the clock inverters (CKINVDC) on a data path too
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]
}

# the scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc chain_sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    } elseif {[passes_through $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[chain_sinks [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}

# whether a net is held by a tie cell, through buffers and inverters
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[passes_through $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [tied [$input getNet]]
        }
      }
    }
    return 0
  }
  return 0
}

if {$scan_flops eq {}} {
  set driven {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && ![tied [$bterm getNet]]} {
      lappend driven [$bterm getName]
    }
  }
  verdict scan_chains [expr {$driven eq {}}] \
    [expr {$driven eq {} ? "not stitched in this layout: no scan flop, every scan_out tied" : "no scan flop, yet [listed $driven] driven by logic"}]
} else {
  set problems {}
  set lengths {}
  set seen {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
      lappend problems "no port scan_in\[$chain\]"
      continue
    }
    set sinks [chain_sinks [$start getNet]]
    set length 0
    set last ""
    while {1} {
      if {[llength $sinks] != 1} {
        lappend problems "chain $chain forks or stops after $length flops ([llength $sinks] successors)"
        break
      }
      set next [lindex $sinks 0]
      if {[string match *dbBTerm* $next]} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at [$next getName]"
        }
        if {[string match *.meta* $last]} {
          lappend problems "chain $chain ends on the synchronizer stage $last"
        }
        break
      }
      if {[dict exists $seen [$next getName]]} {
        lappend problems "[$next getName] is on two chains"
        break
      }
      dict set seen [$next getName] $chain
      set last [$next getName]
      incr length
      set sinks {}
      foreach iterm [$next getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend sinks {*}[chain_sinks [$iterm getNet]]
        }
      }
    }
    lappend lengths $length
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops on no chain"
  }
  set stray {}
  foreach name $plain_flops {
    if {![string match *ready* $name]} {
      lappend stray $name
    }
  }
  if {$stray ne {}} {
    lappend problems "[llength $stray] flops other than the ready registers have no scan twin: [listed $stray]"
  }
  verdict scan_chains [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [llength $plain_flops] flops off the chains" : [join $problems {; }]}]
}

puts "floorplan check of $floorplan_name: $passed of [expr {$passed + $failed + $open}] items hold, $open open, $failed failed"
exit [expr {$failed > 0}]
