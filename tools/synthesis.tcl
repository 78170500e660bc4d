source flow/settings.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner, flops first, memories last
foreach library [cell_libraries SS] {
  read_liberty $library
}
foreach library $macro_libs {
  read_liberty $library
}
set_dont_use $dont_use_cells

# each tied output gets a tie cell of its own, which scan stitching removes
set_tie_cells -per_port

read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
flow_source $platform_dir/setRC.tcl

read_rtl -top $top_module {*}$::env(RTL_FILES)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates stay, also an always-enabled one
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $build/synth_stages
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $build/synth.v

# threshold mix: SLVT may take at most 35% of the cells
set flavours [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
  }
}
set total [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set report [open $reports/synth_flavours.txt w]
dict for {flavour count} $flavours {
  puts $report [format "%-3s %7d cells  %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
if {[dict get $flavours SL] > 0.35 * $total} {
  error "SLVT cells are [dict get $flavours SL] of $total, over 35%"
}
