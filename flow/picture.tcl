source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, memories, pins and the wiring on M1 to M3, which shows where the
# logic lies; the power grid and the upper layers would cover it
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Layers/M4 false
  Layers/M5 false
  Layers/M6 false
  Layers/M7 false
  Layers/M8 false
  Layers/M9 false
  Layers/V3 false
  Layers/V4 false
  Layers/V5 false
  Layers/V6 false
  Layers/V7 false
  Layers/V8 false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
