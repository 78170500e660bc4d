source flow/settings.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

read_views
read_verilog $build/synth.v
link_design $top_module
read_constraints
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# area of the scan netlist, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline of the floorplan chosen
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.txt w]
puts $report [format "scan netlist cell area  %.1f um2" $cell_area]
puts $report [format "macro area              %.1f um2" $macro_area]
puts $report [format "die                     %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                    %.3f x %.3f um, %d rows" $core_width $core_height $core_rows]
puts $report [format "utilization             %.2f %%" [expr {100 * $utilization}]]

# memories by role
proc memories {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc memory {role} {
  foreach {name master pattern} $::memory_roles {
    if {$name eq $role} {
      return [memories $master $pattern]
    }
  }
  error "no memory role $role"
}

proc one_memory {role} {
  set found [memory $role]
  if {[llength $found] != 1} {
    error "memory role $role matches [llength $found] instances: $found"
  }
  return [lindex $found 0]
}

proc master_size {master_name} {
  set master [$::db findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# places a memory and notes its keep-out: pin_side_halo on the pin side, macro_halo
# on the others, and a gap to the core edge narrower than pin_side_halo closed
# whole, so that no sliver of rows is left there
set keepouts {}
proc place_memory {name x y orientation} {
  global macro_halo pin_side_halo core_left core_bottom core_right core_top
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$::block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set west [expr {$orientation eq "R0" ? $pin_side_halo : $macro_halo}]
  set east [expr {$orientation eq "R0" ? $macro_halo : $pin_side_halo}]
  set keepout {}
  foreach {edge halo core_edge direction} [list \
    [um [$box xMin]] $west $core_left -1 \
    [um [$box yMin]] $macro_halo $core_bottom -1 \
    [um [$box xMax]] $east $core_right 1 \
    [um [$box yMax]] $macro_halo $core_top 1] {
    set gap [expr {abs($core_edge - $edge)}]
    lappend keepout [expr {$gap < $pin_side_halo ? $core_edge : $edge + $direction * $halo}]
  }
  lappend ::keepouts $keepout
}

# the row cutter takes one halo for all sides, so the rows are cut here, on the
# site grid, before the taps go in
set row_pieces 0
proc clear_rows {left bottom right top} {
  lassign [list [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]] left bottom right top
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set count [$row getSiteCount]
    lassign [$row getOrigin] x y
    set before [expr {max(0, ($left - $x) / $step)}]
    set after [expr {min($count, ($right - $x + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$before > 0} {
      odb::dbRow_create $::block ${name}_[incr ::row_pieces] $site $x $y $orientation HORIZONTAL $before $step
    }
    if {$after < $count} {
      odb::dbRow_create $::block ${name}_[incr ::row_pieces] $site [expr {$x + $after * $step}] $y $orientation HORIZONTAL [expr {$count - $after}] $step
    }
  }
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

if {[dict get $floorplan memories] eq "south_band"} {
  # seven columns of 84 um along the south edge under their units, west to
  # east: the level-0 banks inboard with their pins west toward the front end,
  # two kernel pairs back to back with their pins outward, and the pyramid and
  # map banks back to back, pyramid pins west toward the estimator and map pins
  # east toward the row cache. Each pin side keeps a channel of its own, and
  # rows stand between the channels that face each other, since the lower
  # banks' pins and clock gates lie 43 um below the band's top.
  lassign [master_size $store_master] bank_width bank_height
  lassign [master_size fakeram_256x128] kernel_width kernel_height
  lassign [master_size fakeram7_128x64] small_width small_height
  set west_end [dict get $floorplan west_end]
  set channel_rows [dict get $floorplan channel_rows]

  set level0_x [snap [expr {$core_left + $west_end + $pin_side_halo}] $site_width]
  set kernel_x [snap [expr {$level0_x + $bank_width + $macro_halo + $channel_rows + $pin_side_halo}] $site_width]
  set second_kernel_x [snap [expr {$kernel_x + 2 * $kernel_width + 2 * $pin_side_halo + $channel_rows}] $site_width]
  set pyramid_x [snap [expr {$second_kernel_x + 2 * $kernel_width + 2 * $pin_side_halo + $channel_rows}] $site_width]
  set map_x [expr {$pyramid_x + $bank_width}]
  set east_left [expr {$map_x + $bank_width + $pin_side_halo}]
  if {$east_left >= $core_right} {
    error "the memory band needs [expr {$east_left - $core_left}] um of the core's $core_width um"
  }

  # two rows between stacked banks: abutted, the upper bank's lowest pin lies
  # within M4 spacing of the lower bank's obstruction
  set bank_gap [expr {2 * $row_height}]
  foreach {role x orientation} [list level0_store $level0_x R0 pyramid_store $pyramid_x R0 glare_map $map_x MY] {
    set banks [memory $role]
    if {[llength $banks] != 2} {
      error "memory role $role matches [llength $banks] instances, not two banks: $banks"
    }
    set y $core_bottom
    foreach bank $banks {
      place_memory $bank $x $y $orientation
      set y [expr {$y + $bank_height + $bank_gap}]
    }
  }

  set kernels [memory kernels]
  if {[llength $kernels] != 4} {
    error "expected four kernel memories, found [llength $kernels]"
  }
  place_memory [lindex $kernels 0] $kernel_x $core_bottom R0
  place_memory [lindex $kernels 1] [expr {$kernel_x + $kernel_width}] $core_bottom MY
  place_memory [lindex $kernels 2] $second_kernel_x $core_bottom R0
  place_memory [lindex $kernels 3] [expr {$second_kernel_x + $kernel_width}] $core_bottom MY

  # the column accumulators and row cache above the band, against the west
  # and east core edges with their pins inward; at mid-height they would
  # stand in the band
  set band_top [expr {$core_bottom + max($bank_height * 2 + $bank_gap, $kernel_height)}]
  set small_y [snap [expr {$band_top + 2 * $macro_halo}] $row_height]
  place_memory [one_memory column_accumulators] $core_left $small_y MY
  place_memory [one_memory row_cache] [snap [expr {$core_right - $small_width}] $site_width] $small_y R0

  puts $report [format "memory band             level-0 at %.1f, kernels at %.1f and %.1f, pyramid and map at %.1f, 0 to %.1f um" \
    $level0_x $kernel_x $second_kernel_x $pyramid_x [expr {$band_top - $core_bottom}]]
  puts $report [format "logic ends of the band  west %.1f um, east %.1f um" [expr {$level0_x - $pin_side_halo - $core_left}] \
    [expr {$core_right - $east_left}]]
  puts $report [format "small memories          %.1f to %.1f um, column accumulators west, row cache east" $small_y [expr {$small_y + $small_height}]]
} else {
  # bands west to east: west, strip A, estimator, strips B and C, east
  lassign [master_size fakeram7_2048x39] strip_width strip_height
  set logic_width [expr {$core_width - 3 * $strip_width}]
  if {[dict exists $floorplan band_shares]} {
    set share_total 0
    foreach {band share} [dict get $floorplan band_shares] {
      set share_total [expr {$share_total + $share}]
    }
    foreach {band share} [dict get $floorplan band_shares] {
      set band_width($band) [expr {$logic_width * $share / $share_total}]
    }
  } else {
    array set band_width [dict get $floorplan band_widths]
    set band_width(east) [expr {$logic_width - $band_width(west) - $band_width(estimator)}]
  }
  set strip_a_x [snap [expr {$core_left + $band_width(west)}] $site_width]
  set estimator_left [expr {$strip_a_x + $strip_width}]
  set strip_b_x [snap [expr {$estimator_left + $band_width(estimator)}] $site_width]
  set strip_c_x [expr {$strip_b_x + $strip_width}]
  set estimator_right $strip_b_x
  set east_left [expr {$strip_c_x + $strip_width}]

  # strips over the full core height: level-0 store with pins east toward the estimator,
  # pyramid store with pins west, glare map with pins east
  place_memory [one_memory level0_store] $strip_a_x $core_bottom MY
  place_memory [one_memory pyramid_store] $strip_b_x $core_bottom R0
  place_memory [one_memory glare_map] $strip_c_x $core_bottom MY

  # kernel memories along the south edge of the estimator band, two back-to-back pairs
  # with pins outward; the outer pins share the strips' pin channels, and the middle
  # channel is wide enough for logic between the two pin sides
  if {[dict get $floorplan kernels] ne "south_pairs"} {
    error "no kernel arrangement [dict get $floorplan kernels]"
  }
  set kernels [memory kernels]
  if {[llength $kernels] != 4} {
    error "expected four kernel memories, found [llength $kernels]"
  }
  lassign [master_size fakeram_256x128] kernel_width kernel_height
  set x [snap [expr {$estimator_left + $pin_side_halo}] $site_width]
  place_memory [lindex $kernels 0] $x $core_bottom R0
  place_memory [lindex $kernels 1] [expr {$x + $kernel_width}] $core_bottom MY
  set x [snap [expr {$estimator_right - $pin_side_halo - 2 * $kernel_width}] $site_width]
  set channel [expr {$x - $estimator_left - $pin_side_halo - 2 * $kernel_width}]
  place_memory [lindex $kernels 2] $x $core_bottom R0
  place_memory [lindex $kernels 3] [expr {$x + $kernel_width}] $core_bottom MY

  # column accumulators against strip A, pins west toward the front end;
  # row cache in the middle of the east band, pins west toward the glare map
  lassign [master_size fakeram7_128x64] small_width small_height
  set middle [snap [expr {$core_bottom + ($core_height - $small_height) / 2}] $row_height]
  place_memory [one_memory column_accumulators] [snap [expr {$strip_a_x - $macro_halo - $small_width}] $site_width] $middle R0
  place_memory [one_memory row_cache] [snap [expr {$east_left + ($core_right - $east_left - $small_width) / 2}] $site_width] $middle R0

  puts $report [format "bands                   west %.1f, strip A at %.1f, estimator %.1f to %.1f, strips B and C at %.1f, east from %.1f um" \
    [expr {$strip_a_x - $core_left}] $strip_a_x $estimator_left $estimator_right $strip_b_x $east_left]
  puts $report [format "kernel middle channel   %.1f um" $channel]
}

# the mainline's memories must stand where release 1.1 placed them, since its
# outline and pins are frozen
proc footprint_lines {pattern} {
  set handle [open $::pin_footprint]
  set lines [regexp -all -inline -line $pattern [read $handle]]
  close $handle
  return $lines
}

if {[dict get $floorplan memories] eq "footprint"} {
  set differences {}
  set compared 0
  foreach {line name x y orientation} [footprint_lines {^\s+-\s(\S+)\sfakeram\S*\s\+\sFIXED\s\(\s(-?\d+)\s(-?\d+)\s\)\s(\S+)\s;$}] {
    set inst [$block findInst [string map {\\ ""} $name]]
    incr compared
    if {$inst eq "NULL"} {
      lappend differences "$name is missing"
      continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed_orientation [string map {R0 N MY FN MX FS R180 S} [$inst getOrient]]
    if {$placed_x != $x || $placed_y != $y || $placed_orientation ne $orientation} {
      lappend differences "$name at $placed_x $placed_y $placed_orientation, footprint $x $y $orientation"
    }
  }
  if {$compared != 9 || $differences ne {}} {
    error "memories differ from $pin_footprint ($compared compared): [join $differences {; }]"
  }
  puts $report "memories                9 at the origins of $pin_footprint"
}

# rows cut by the keep-outs, which also bar global placement, and taps
foreach keepout $keepouts {
  clear_rows {*}$keepout
  create_blockage -region $keepout
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# memory clock gates: each memory's clock pin is driven by a gate of its own,
# which stands on the free sites nearest that pin, outside the keep-outs, and
# is fixed and kept from repair, so its output wire stays a few um long
proc fixed_spans {} {
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc nearest_free_site {x y width} {
  set spans [fixed_spans]
  set best {}
  set best_distance 1e18
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set row_y [$box yMin]
    set distance_y [expr {abs(($row_y + [$box yMax]) / 2 - $y)}]
    if {$distance_y >= $best_distance} {
      continue
    }
    set first [expr {max(0, ($x - $width / 2 - [$box xMin]) / $step)}]
    set last [expr {([$box xMax] - [$box xMin] - $width) / $step}]
    if {$last < 0} {
      continue
    }
    set first [expr {min($first, $last)}]
    # walk out from the site nearest the pin, both ways
    for {set offset 0} {$offset <= $last} {incr offset} {
      set found 0
      foreach index [list [expr {$first - $offset}] [expr {$first + $offset}]] {
        if {$index < 0 || $index > $last} {
          continue
        }
        set left [expr {[$box xMin] + $index * $step}]
        set right [expr {$left + $width}]
        set free 1
        if {[dict exists $spans $row_y]} {
          foreach span [dict get $spans $row_y] {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + $distance_y}]
        if {$distance < $best_distance} {
          set best [list $left $row_y [$row getOrient]]
          set best_distance $distance
        }
        set found 1
      }
      if {$found} {
        break
      }
    }
  }
  return [list $best $best_distance]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "the clock pin of [$inst getName] is not driven by a clock gate of its own"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [nearest_free_site $pin_x $pin_y [[$gate getMaster] getWidth]] site distance
  if {$site eq {}} {
    error "no free site for the clock gate of [$inst getName]"
  }
  lassign $site gate_x gate_y orientation
  $gate setOrient $orientation
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
  $net setSigType CLOCK
  $net setDoNotTouch 1
  puts $report [format "memory clock gate       %s %s at %.1f %.1f, %.1f um from the clock pin" \
    [string map {\\ ""} [$gate getName]] [[$gate getMaster] getName] [um $gate_x] [um $gate_y] [um $distance]]
}

# power grid: rails on M1 and M2, straps on M5 and M6 that cross the memories and
# meet their M4 pins, and an M8 and M9 mesh whose M9 straps are the supply pins;
# M6 and M8 both run east to west, so M7 straps under the M9 ones join them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5_m6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m5_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch -offset [expr {2.0 + ($mesh_width - 0.544) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias above M6 keep the deck's cut spacing only at these pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name memories -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# pins as release 1.1 placed them: stream in west, stream out east, AXI4-Lite,
# clocks and resets north over the estimator band, scan south beside the
# strips. The mainline is a drop-in replacement, so every signal pin takes its
# layer, shape and place from the footprint of the release 1.1 layout.
set footprint [open $pin_footprint]
set pin_text [read $footprint]
close $footprint
set footprint_pins [regexp -all -inline -line -expanded {
  ^\s+-\s(\S+)\s\+\sNET\s\S+\s\+\sDIRECTION\s(?:INPUT|OUTPUT)\s\+\sUSE\s(?:SIGNAL|CLOCK)\n
  \s+\+\sPORT\n
  \s+\+\sLAYER\s(\S+)\s\(\s(-?\d+)\s(-?\d+)\s\)\s\(\s(-?\d+)\s(-?\d+)\s\)\n
  \s+\+\s(?:FIXED|PLACED)\s\(\s(-?\d+)\s(-?\d+)\s\)\sN\s;
} $pin_text]

# the derivative keeps the pins' layers, shapes, edges and order. West pins
# stay, east pins keep their distance from the east edge, the north pins
# move with the estimator band, and the south pins of each band are spread
# anew over its rows clear of the pin channels, on the M5 tracks.
if {[dict get $floorplan pins] eq "moved"} {
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $pin_text -> footprint_width footprint_height
  lassign [lindex [footprint_lines {^\s+-\s\S*level0\S*\sfakeram\S*\s\+\sFIXED\s\(\s(-?\d+)\s}] 1] footprint_strip_a_x
  set track_pitch 48
  set track_offset 12
  set north_shift [expr {round(([dbu $strip_a_x] - $footprint_strip_a_x) / double($track_pitch)) * $track_pitch}]
  set east_shift [expr {[dbu $die_width] - $footprint_width}]

  set south_east {}
  foreach {entry name layer x1 y1 x2 y2 x y} $footprint_pins {
    if {$y < 1000 && $x > $footprint_width / 2} {
      lappend south_east [list $x $name]
    }
  }
  set south_east [lmap pin [lsort -integer -index 0 $south_east] { lindex $pin 1 }]
  set span_left [dbu [expr {$east_left + $pin_side_halo}]]
  set span_right [dbu [expr {$core_right - $macro_halo}]]
  set south_pitch [expr {($span_right - $span_left) / ([llength $south_east] - 1) / $track_pitch * $track_pitch}]

  set moved {}
  foreach {entry name layer x1 y1 x2 y2 x y} $footprint_pins {
    if {$x > $footprint_width - 1000} {
      set x [expr {$x + $east_shift}]
    } elseif {$y > $footprint_height - 1000} {
      set x [expr {$x + $north_shift}]
    } elseif {[lsearch -exact $south_east $name] >= 0} {
      set x [expr {($span_left + [lsearch -exact $south_east $name] * $south_pitch) / $track_pitch * $track_pitch + $track_offset}]
    }
    lappend moved $entry $name $layer $x1 $y1 $x2 $y2 $x $y
  }
  set footprint_pins $moved
}

# the 4K derivative keeps the pins' layers, shapes, edges and order on its
# own outline. The stream pins keep release 1.1's spacing, moved as a group
# to the stretch of their edge above the small memory there, and the north
# pins are centred on the die. The south pins stand at the two logic ends of
# the memory band, release 1.1's west half at the west end and its east half
# at the east end, spread evenly on the M5 tracks. No pin stands in front of
# a memory.
if {[dict get $floorplan pins] eq "edges"} {
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $pin_text -> footprint_width footprint_height
  set track_pitch 48
  set track_offset 12
  set die_top [dbu $die_height]
  set die_right [dbu $die_width]
  set stream_bottom [dbu [expr {$small_y + $small_height + $macro_halo}]]
  set stream_top [dbu [expr {$core_top - $macro_halo}]]

  # extent of each edge's pins in the footprint
  foreach edge {west east north} {
    set low($edge) 1e12
    set high($edge) -1e12
  }
  set south_west {}
  set south_east {}
  foreach {entry name layer x1 y1 x2 y2 x y} $footprint_pins {
    if {$x < 1000} {
      set edge west
      set along $y
    } elseif {$x > $footprint_width - 1000} {
      set edge east
      set along $y
    } elseif {$y > $footprint_height - 1000} {
      set edge north
      set along $x
    } else {
      lappend [expr {$x < $footprint_width / 2 ? "south_west" : "south_east"}] [list $x $name]
      continue
    }
    set low($edge) [expr {min($low($edge), $along)}]
    set high($edge) [expr {max($high($edge), $along)}]
  }
  foreach edge {west east} {
    set shift($edge) [expr {round((($stream_bottom + $stream_top) / 2.0 - ($low($edge) + $high($edge)) / 2.0) / $track_pitch) * $track_pitch}]
    if {$low($edge) + $shift($edge) < $stream_bottom || $high($edge) + $shift($edge) > $stream_top} {
      error "the $edge pins span [um [expr {$high($edge) - $low($edge)}]] um, more than the stretch above the small memory"
    }
  }
  set shift(north) [expr {round(($die_right / 2.0 - ($low(north) + $high(north)) / 2.0) / $track_pitch) * $track_pitch}]

  proc spread {names left right} {
    set pitch [expr {($right - $left) / max(1, [llength $names] - 1) / $::track_pitch * $::track_pitch}]
    set places {}
    foreach name $names {
      dict set places $name [expr {$left / $::track_pitch * $::track_pitch + $::track_offset}]
      set left [expr {$left + $pitch}]
    }
    return $places
  }
  set south [dict merge \
    [spread [lmap pin [lsort -integer -index 0 $south_west] { lindex $pin 1 }] [dbu [expr {$core_left + $macro_halo}]] [dbu [expr {$level0_x - $pin_side_halo - $macro_halo}]]] \
    [spread [lmap pin [lsort -integer -index 0 $south_east] { lindex $pin 1 }] [dbu [expr {$east_left + $macro_halo}]] [dbu [expr {$core_right - $macro_halo}]]]]

  set moved {}
  foreach {entry name layer x1 y1 x2 y2 x y} $footprint_pins {
    if {$x < 1000} {
      set y [expr {$y + $shift(west)}]
    } elseif {$x > $footprint_width - 1000} {
      set x [expr {$die_right - ($footprint_width - $x)}]
      set y [expr {$y + $shift(east)}]
    } elseif {$y > $footprint_height - 1000} {
      set x [expr {$x + $shift(north)}]
      set y [expr {$die_top - ($footprint_height - $y)}]
    } else {
      set x [dict get $south $name]
    }
    lappend moved $entry $name $layer $x1 $y1 $x2 $y2 $x $y
  }
  set footprint_pins $moved
}

set pins_placed 0
foreach {entry name layer x1 y1 x2 y2 x y} $footprint_pins {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "footprint pin $name is not a port of [$block getName]"
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[$db getTech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus FIRM
  incr pins_placed
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] != 1} {
    error "port [$term getName] has [llength [$term getBPins]] pins after the footprint is read"
  }
}
puts $report [format "pins                    %d from %s, %s" $pins_placed $pin_footprint [dict get $floorplan pins]]

close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
