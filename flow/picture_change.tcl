source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells that a change added or put to use, highlighted among the placed
# cells, in the area around them; fill, supplies and wiring hidden
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set list [open $::env(PICTURE_CELLS)]
set names {}
foreach line [split [read $list] \n] {
  if {[lindex $line 0] in {added used}} {
    lappend names [lindex $line 1]
  }
}
close $list
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DEF)"
  }
  set box [$inst getBBox]
  if {![info exists x0]} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst $name 0
}
if {$names eq {}} {
  error "no added cell listed in $::env(PICTURE_CELLS)"
}
puts "highlighted [llength $names] cells"
set margin [expr {$::env(PICTURE_MARGIN) * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]

gui::set_display_controls "Instances/Physical/Fill cell" visible false
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area {*}$options $::env(PICTURE_PNG)
exit
