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

# port buffers of the chain ends, each with its port as its only load
set chain_ends [get_ports scan_out*]
set chain_end_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $chain_ends] -filter "direction == output"]]
if {[llength $chain_end_buffers] != [llength $chain_ends]} {
  error "[llength $chain_ends] scan_out ports have [llength $chain_end_buffers] drivers"
}
foreach cell $chain_end_buffers {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    set ports [get_ports -quiet -of_objects $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0 || [llength $ports] != 1 || ![string match scan_out* [get_full_name $ports]]} {
      error "[get_full_name $cell] drives more than its scan_out port"
    }
  }
}

extract_parasitics
write_spef $views/${view_name}_$corner.spef
read_spef $views/${view_name}_$corner.spef

# the model writer drops exceptions with -to, so it would give scan_out the
# arcs that the functional constraints declare false. The port buffers are
# cut for the model alone, and a buffer with any other load would have taken
# functional arcs with it.
set_disable_timing $chain_end_buffers
write_timing_model -corner $corner -library_name ${view_name}_$corner -cell_name $top_module $views/${view_name}_$corner.lib
unset_disable_timing $chain_end_buffers

# views that do not depend on the corner, with the slow one
if {$corner eq "slow"} {
  write_abstract_lef $views/$view_name.lef
  write_verilog -remove_cells $fill_cells $views/$view_name.v
  write_sdc -mode func $views/${view_name}_func_1200.sdc
  add_test_modes [list $corner]
  write_sdc -mode shift $views/${view_name}_shift.sdc
  write_sdc -mode capture $views/${view_name}_capture.sdc

  # the 1.1 GHz grade's functional constraints, read in a mode of their own
  set ::core_period 909
  set_mode func_1100
  define_scene ${corner}_func_1100 -mode func_1100 -liberty [concat [cell_libraries $corner_libraries($corner)] $macro_libs]
  read_constraints $::env(VIEW_SDC_FILE)
  write_sdc -mode func_1100 $views/${view_name}_func_1100.sdc
}
