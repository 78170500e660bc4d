# spare cells for metal-only changes, placed in clusters after the first
# placement, which shows where each unit lies, and fixed before the real one

proc spare_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set dbu [$block getDbUnitsPerMicron]
set site_step [spare_dbu $site_width]
set row_step [spare_dbu $row_height]

# where the registers of a unit stand
proc register_points {patterns} {
  set points {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  return $points
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# spread of a group of registers, without the farthest twentieth on each side
proc register_spread {pattern} {
  set xs {}
  set ys {}
  foreach point [register_points $pattern] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  if {$xs eq {}} {
    error "no register matches $pattern for the spare cells' keep-out"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# the register file's read region: its entries with the sequencer's read
# addresses, where the read decode runs, and the corridor from there to the
# operand registers by the lanes, at their height, which the operand wires
# cross; no cluster stands in either
if {[llength [register_points $spare_regfile_pattern]] < 100} {
  error "the register file's entries ($spare_regfile_pattern) were not found"
}
lassign [register_spread $spare_regfile_pattern] left bottom right top
lassign [register_spread $spare_read_pattern] read_left read_bottom read_right read_top
lassign [register_spread $spare_operand_pattern] operand_left operand_bottom operand_right operand_top
set margin [spare_dbu 2.0]
set file_right [expr {max($right, $read_right) + $margin}]
set regfile_boxes [list \
  [list [expr {min($left, $read_left)}] [expr {min($bottom, $read_bottom)}] $file_right [expr {max($top, $read_top) + $margin}]] \
  [list $file_right [expr {$operand_bottom - $margin}] [expr {max($file_right, $operand_right)}] [expr {$operand_top + $margin}]]]

proc in_regfile {x y} {
  foreach box $::regfile_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# rows by height, with the fixed cells (taps) that already stand in them
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the row piece at a height that holds x, as {left right orientation}
proc row_piece {x y} {
  if {![dict exists $::rows_at $y]} {
    return {}
  }
  foreach piece [dict get $::rows_at $y] {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
      return $piece
    }
  }
  return {}
}

proc is_free {y left right} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# the first placement's logic in bins of the candidate step; a cluster is
# worth the area of logic that it reaches, not the cells, so that the
# clusters spread evenly and do not crowd the densest logic
set step [spare_dbu $spare_candidate_step]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    lassign [$inst getLocation] x y
    dict incr bins "[expr {$x / $step}] [expr {$y / $step}]"
  }
}

# places one cluster's cells in rows upward from the row at y, left to right
# from x with a site between cells; returns the placed names, or nothing
# where the cells do not fit there
set spare_cells_placed {}
proc fit_cluster {x y masters} {
  set y [expr {$::core_bottom_dbu + (($y - $::core_bottom_dbu) / $::row_step) * $::row_step}]
  set x [expr {$::core_left_dbu + (($x - $::core_left_dbu) / $::site_step) * $::site_step}]
  set width 0
  set widest 0
  foreach master $masters {
    incr width [expr {[$master getWidth] + $::site_step}]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set per_row [expr {$width / $::spare_cluster_rows + $widest}]
  set plan {}
  set row_y $y
  set cursor $x
  set row_used 0
  foreach master $masters {
    set size [$master getWidth]
    if {$row_used > 0 && $row_used + $size > $per_row} {
      set row_y [expr {$row_y + $::row_step}]
      set cursor $x
      set row_used 0
    }
    set piece [row_piece $cursor $row_y]
    if {$piece eq {} || $cursor + $size > [lindex $piece 1] || ![is_free $row_y $cursor [expr {$cursor + $size}]]} {
      return {}
    }
    lappend plan [list $master $cursor $row_y [lindex $piece 2]]
    set cursor [expr {$cursor + $size + $::site_step}]
    incr row_used [expr {$size + $::site_step}]
  }
  return $plan
}

# a cluster near a point: the nearest place within a few um where it fits
proc place_cluster {x y masters} {
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
    foreach dx {0 -20 20 -40 40 -60 60 -90 90} {
      set plan [fit_cluster [expr {$x + $dx * $::site_step}] [expr {$y + $dy * $::row_step}] $masters]
      if {$plan ne {}} {
        return $plan
      }
    }
  }
  return {}
}

set core_box [$block getCoreArea]
set core_left_dbu [$core_box xMin]
set core_bottom_dbu [$core_box yMin]

# cluster sites: first beside the units where late changes land, then
# chosen one at a time where they reach the most logic that no cluster
# reaches yet, then small clusters of inverters and buffers in each channel
# between memories too narrow for a whole one
set sites {}
set edge [spare_dbu $spare_edge_clearance]
set narrow [spare_dbu $spare_channel_width]
foreach {focus clock pattern} $spare_focus {
  set points [register_points $pattern]
  if {$points eq {}} {
    error "no register matches $pattern for the spare cells of $focus"
  }
  lassign [centre_of $points] x y
  foreach {dx dy} $spare_focus_offsets {
    set site_x [expr {$x + [spare_dbu $dx]}]
    set site_y [expr {$y + [spare_dbu $dy]}]
    if {![in_regfile $site_x $site_y]} {
      lappend sites [list $focus $site_x $site_y full $clock]
    }
  }
}

# a site must leave a whole cluster's row width in its row
set cluster_width 0
set widest 0
foreach {kind master_name count} $spare_kinds {
  set width [[$db findMaster $master_name] getWidth]
  incr cluster_width [expr {$count * ($width + $site_step)}]
  set widest [expr {max($widest, $width)}]
}
set cluster_row_width [expr {$cluster_width / $spare_cluster_rows + $widest}]

set candidates {}
for {set y [expr {[$core_box yMin] + $step / 2}]} {$y < [$core_box yMax] - $edge} {incr y $step} {
  for {set x [expr {[$core_box xMin] + $edge}]} {$x < [$core_box xMax] - $edge} {incr x $step} {
    set snapped [expr {$core_bottom_dbu + (($y - $core_bottom_dbu) / $row_step) * $row_step}]
    set piece [row_piece $x $snapped]
    if {$piece ne {} && [lindex $piece 1] - [lindex $piece 0] >= $narrow && [lindex $piece 1] - $x >= $cluster_row_width
        && ![in_regfile $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}

proc bins_in_reach {x y} {
  set reach [expr {int(ceil($::spare_cover / $::spare_candidate_step))}]
  set found {}
  set bin_x [expr {$x / $::step}]
  set bin_y [expr {$y / $::step}]
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      if {hypot($i, $j) <= $reach} {
        lappend found "[expr {$bin_x + $i}] [expr {$bin_y + $j}]"
      }
    }
  }
  return $found
}

proc clear_reach {x y} {
  foreach bin [bins_in_reach $x $y] {
    dict unset ::bins $bin
  }
}

proc too_close {x y} {
  set spacing [spare_dbu $::spare_min_spacing]
  foreach site $::sites {
    if {abs([lindex $site 1] - $x) < $spacing && abs([lindex $site 2] - $y) < $spacing} {
      return 1
    }
  }
  return 0
}

foreach site $sites {
  clear_reach [lindex $site 1] [lindex $site 2]
}
set chosen [llength $sites]
while {$chosen < $spare_clusters} {
  set best {}
  set best_count 0
  foreach candidate $candidates {
    if {[too_close {*}$candidate]} {
      continue
    }
    set count 0
    foreach bin [bins_in_reach {*}$candidate] {
      if {[dict exists $bins $bin]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best_count < $spare_min_cells} {
    break
  }
  lappend sites [list cover {*}$best full]
  clear_reach {*}$best
  incr chosen
}

set channels [dict create]
dict for {y pieces} $rows_at {
  foreach piece $pieces {
    lassign $piece left right
    if {$right - $left < $narrow && $left > [$core_box xMin] + $edge && $right < [$core_box xMax] - $edge} {
      dict lappend channels "$left $right" $y
    }
  }
}
dict for {span heights} $channels {
  lassign $span left right
  set heights [lsort -integer $heights]
  set bottom [lindex $heights 0]
  set top [lindex $heights end]
  set count [expr {max(1, int(ceil(double($top - $bottom) / [spare_dbu $spare_channel_pitch])))}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$bottom + round(($i + 0.5) * ($top - $bottom) / $count)}]
    lappend sites [list channel [expr {($left + $right) / 2 - [spare_dbu 2.0]}] $y small]
  }
}

# whole clusters in the logic ends of a memory band, the rows narrower than
# a cover site's that meet a core edge, which no cover site reaches; they
# stand on the middle of each end, one for each pitch of its height, and
# come last, so that the other clusters keep their places and names
if {$spare_end_pitch > 0} {
  set ends [dict create]
  dict for {y pieces} $rows_at {
    foreach piece $pieces {
      lassign $piece left right
      if {$right - $left < $narrow && $right - $left >= $cluster_row_width
          && ($left <= [$core_box xMin] + $edge || $right >= [$core_box xMax] - $edge)} {
        dict lappend ends "$left $right" $y
      }
    }
  }
  dict for {span heights} $ends {
    lassign $span left right
    set heights [lsort -integer $heights]
    set bottom [lindex $heights 0]
    set top [lindex $heights end]
    set count [expr {max(1, int(ceil(double($top - $bottom) / [spare_dbu $spare_end_pitch])))}]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$bottom + round(($i + 0.5) * ($top - $bottom) / $count)}]
      lappend sites [list end [expr {($left + $right - $cluster_row_width) / 2}] $y full]
    }
  }
}

# cells of a cluster, kind by kind: name, master and count
proc cluster_kinds {size} {
  if {$size eq "small"} {
    return $::spare_small_kinds
  }
  return $::spare_kinds
}

# clock of every register, by the clock that reaches its clock pin
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] == 1} {
      dict set clock_of $inst [get_name [lindex $clocks 0]]
    }
  }
}

proc nearby_clock {x y} {
  set votes [dict create]
  set reach [spare_dbu $::spare_clock_reach]
  dict for {inst clock} $::clock_of {
    lassign [$inst getLocation] flop_x flop_y
    if {abs($flop_x - $x) + abs($flop_y - $y) < $reach} {
      dict incr votes $clock
    }
  }
  set best core_clk
  set most 0
  dict for {clock count} $votes {
    if {$count > $most} {
      set best $clock
      set most $count
    }
  }
  return $best
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set report [open $build/reports/spare_clusters.txt w]
set cluster 0
set cell_count 0
foreach site $sites {
  lassign $site focus x y size clock
  set names {}
  set masters {}
  foreach {kind master_name count} [cluster_kinds $size] {
    for {set i 1} {$i <= $count} {incr i} {
      lappend names [expr {$count > 1 ? "${kind}_$i" : $kind}]
      lappend masters [$db findMaster $master_name]
    }
  }
  set plan [place_cluster $x $y $masters]
  if {$plan eq {}} {
    puts $report [format "no room for a %s cluster at %.1f %.1f (%s)" $size [spare_um $x] [spare_um $y] $focus]
    continue
  }
  incr cluster
  set prefix [format "spare_c%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  if {$clock eq ""} {
    set clock [nearby_clock $x $y]
  }
  set clock_net [[$block findBTerm $clock] getNet]
  foreach name $names entry $plan {
    lassign $entry master cell_x cell_y orientation
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient $orientation
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    lappend ::spare_cells_placed $inst
    dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
    switch -glob $name {
      tielo {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      }
      tiehi {
        [$inst findITerm H] connect $high
        $inst setDoNotTouch 1
      }
      flop* {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
    incr cell_count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts $report [format "%s %-9s %-5s %7.1f %7.1f %s" $prefix $focus $size [spare_um $x] [spare_um $y] $clock]
}
global_connect
puts $report "clusters $cluster, spare cells $cell_count"
foreach box $regfile_boxes {
  puts $report [format "register file read region %.1f %.1f %.1f %.1f" {*}[lmap value $box {spare_um $value}]]
}
close $report
puts "spare cells: $cell_count in $cluster clusters"
