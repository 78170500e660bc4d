source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_db $build/eco.odb
set_mode func
set ::clock_tree_built 1
read_constraints
add_test_modes
set_wire_values

# every gap in the rows filled; plain fill only, since decap cells put in
# after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# views for the layout streamer: the technology first, then the cells and
# memories, and the cells' layouts
set views [open $build/stream_views.txt w]
puts $views "technology $platform_dir/KLayout/asap7.lyt"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $views "lef $lef"
}
foreach layout $cell_layouts {
  puts $views "gds $layout"
}
puts $views "empty fakeram.*"
close $views

extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
file delete $reports/final_timing.txt
report_stage_timing $reports/final_timing.txt
