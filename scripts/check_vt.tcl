source flow/settings.tcl

set def_file $::env(VT_DEF)
set limit_pct $::env(SLVT_LIMIT_PCT)
if {![file readable $def_file]} {
  puts "FAIL slvt_share: no layout $def_file"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# standard cells by flavour; taps, fill and decap serve no logic and are left out
set count [dict create L 0 R 0 SL 0]
set cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {![string match CORE* [$master getType]]} {
    lappend unknown "[$inst getName] ([$master getName], [$master getType])"
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unknown "[$inst getName] is [$inst getPlacementStatus]"
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown "[$inst getName] ([$master getName]) has no threshold suffix"
    continue
  }
  dict incr count $flavour
  incr cells
}

foreach flavour {L R SL} {
  set share [expr {$cells > 0 ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
  puts [format "%-3s %7d  %5.1f %%" $flavour [dict get $count $flavour] $share]
}
puts [format "all %7d" $cells]

if {$unknown ne {}} {
  puts "FAIL slvt_share: [llength $unknown] instances not counted, first [lindex $unknown 0]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL slvt_share: no placed standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
if {$share > $limit_pct} {
  puts [format "FAIL slvt_share: %.2f %% of %d cells are SLVT, over %s %%" $share $cells $limit_pct]
  exit 1
}
puts [format "PASS slvt_share: %.2f %% of %d cells are SLVT, limit %s %%" $share $cells $limit_pct]
