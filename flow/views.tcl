source flow/settings.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# one corner a session: with several loaded, the fast model would take the
# slow clock-to-output times
read_views [list $corner]
read_db $build/final.odb
set_mode func
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC_FILE)
set_wire_values

extract_parasitics
write_spef $views/vgc_$corner.spef
read_spef $views/vgc_$corner.spef
write_timing_model -corner $corner -library_name vgc_$corner -cell_name vgc_top $views/vgc_$corner.lib

# views that do not depend on the corner, with the slow one
if {$corner eq "slow"} {
  write_abstract_lef $views/vgc.lef
  write_verilog -remove_cells $fill_cells $views/vgc.v
  write_sdc -mode func $views/vgc_func.sdc
  add_test_modes [list $corner]
  write_sdc -mode shift $views/vgc_shift.sdc
  write_sdc -mode capture $views/vgc_capture.sdc
}
