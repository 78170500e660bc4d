# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# threshold flavours; the first gives the flops and clock buffers
set vts {L R SL}
set cell_lefs {}
set cell_layouts {}
foreach vt $vts {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# floorplans, chosen by FLOORPLAN: the mainline's outline, frozen with the
# RTL at 52% starting utilization and 1.6 : 1 whatever the synthesized area,
# the compact derivative's slot of at most 248.0 x 173.070 um, and the 4K
# derivative's own outline at 52% and 1.6 : 1. Band widths are shares of the
# core width beside the strips, or um from the west (the east band takes the
# rest). The mainline's memories and pins stand where release 1.1 placed
# them; the derivatives' pins keep release 1.1's edges and order. The 4K
# derivative is a wrapper around the mainline's top, so its instance names
# carry a prefix.
set floorplans {
  vgc {
    core_sites 5088
    core_rows 633
    aspect 1.6
    utilization {0.50 0.58}
    band_shares {west 36 estimator 120 east 50}
    kernels south_pairs
    memories footprint
    pins footprint
    regfile_band 1
  }
  vgc_compact {
    core_sites 4552
    core_rows 633
    slot {248.0 173.070}
    utilization {0.56 0.64}
    band_widths {west 29.5 estimator 109.4}
    kernels south_pairs
    memories placed
    pins moved
    place_density 0.70
  }
  vgc_4k {
    top vgc_4k_top
    views vgc_4k
    memory_count 12
    prefix u_core.
    stores fakeram_256x64
    core_sites 4400
    core_rows 547
    aspect 1.6
    utilization {0.50 0.58}
    memories south_band
    west_end 16.5
    channel_rows 5.4
    pins edges
    spare_end_pitch 44.0
  }
}
set floorplan_name [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "vgc"}]
if {![dict exists $floorplans $floorplan_name]} {
  error "no floorplan $floorplan_name; the floorplans are [dict keys $floorplans]"
}
set floorplan [dict get $floorplans $floorplan_name]
set top_module [expr {[dict exists $floorplan top] ? [dict get $floorplan top] : "vgc_top"}]
set design_prefix [expr {[dict exists $floorplan prefix] ? [dict get $floorplan prefix] : ""}]
set store_master [expr {[dict exists $floorplan stores] ? [dict get $floorplan stores] : "fakeram7_2048x39"}]
set view_name [expr {[dict exists $floorplan views] ? [dict get $floorplan views] : "vgc"}]
set memory_count [expr {[dict exists $floorplan memory_count] ? [dict get $floorplan memory_count] : 9}]

# memories
set macro_masters [list $store_master fakeram_256x128 fakeram7_128x64]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# liberty of one corner (SS or FF), every flavour
proc cell_libraries {corner} {
  global lib_dir vts
  set files {}
  foreach vt $vts {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  return $files
}

# layout views, and timing views of both corners or of the one named; the
# memories have one view, used in both
array set corner_libraries {slow SS typical TT fast FF}
proc read_views {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs macro_libs corner_libraries
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat [cell_libraries $corner_libraries($corner)] $macro_libs] {
      read_liberty -corner $corner $library
    }
  }
}

# wire values; the kit gives M8 and M9 no resistance
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# constraints; any warning while they are read, such as a name that matches
# nothing, stops the stage. Once the tree is built the constraints time the
# design as they are read, and the FF RVT library's note on its XOR arcs
# (STA-1122) then comes with them, so it is passed over.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC_FILE)
  }
  tee -variable messages [list read_sdc $sdc_file]
  set faults [regexp -all -inline -line {^.*WARNING STA-(?!1122).*$} $messages]
  if {$faults ne {}} {
    error "the constraints read with [llength $faults] warnings:\n[join $faults \n]"
  }
}

# cells kept out of synthesis: DFFHQx4 has no scan twin, the smallest drive
# strengths crowd the pins, scan flops and clock gates come by other ways, and
# flops stay LVT
set dont_use_cells {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# repairs may size the scan flops, in LVT only
set repair_dont_use_cells {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

set core_rows [dict get $floorplan core_rows]
set core_sites [dict get $floorplan core_sites]
set core_margin 1.08
set macro_halo 2.0
set pin_side_halo 10.0

# memories by role: master and instance name pattern
set memory_roles [subst {
  column_accumulators fakeram7_128x64 *column_memory*
  row_cache fakeram7_128x64 *row_memory*
  level0_store $store_master *level0_memory*
  pyramid_store $store_master *pyramid_memory*
  glare_map $store_master *map_memory*
  kernels fakeram_256x128 *kernel_memory*
}]

# pins; the footprint holds the die, rows, memories and pins of release 1.1
set pin_footprint flow/footprint_release_1_1.def

# power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set strap_pitch_m5_m6 5.4
set mesh_width 1.6
set mesh_pitch 21.6

# scan
set scan_chains 16
set scan_enable_port scan_en
# a chain may pass a synchronizer's first stage but never ends on one
set synchronizer_first_stages {*_reset.meta*}

# scan twin of a flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# spare cells: kind, master and count of a cluster, and of the small
# clusters in channels too narrow for a whole one
set spare_kinds {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 2
  or2 OR2x2_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 2
  oa22 OA22x2_ASAP7_75t_L 2
  xor2 XOR2x1_ASAP7_75t_L 2
  flop SDFHx1_ASAP7_75t_L 2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set spare_small_kinds {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set spare_clusters 61
set spare_cover 9.0
set spare_min_spacing 7.0
set spare_candidate_step 3.0
set spare_cluster_rows 3
set spare_edge_clearance 5.0
set spare_channel_width 20.0
set spare_channel_pitch 24.0
set spare_min_cells 8
set spare_clock_reach 8.0

# whole clusters in a memory band's logic ends, which are narrower than a
# cover site's row and meet the core edge, one for each pitch of an end's
# height; only a floorplan that names the pitch places them. The 4K
# derivative's ends are 16.5 and 15.8 um wide and 86 um high, and two
# clusters 44 um apart keep every cell of an end within about 23 um of one.
set spare_end_pitch 0
if {[dict exists $floorplan spare_end_pitch]} {
  set spare_end_pitch [dict get $floorplan spare_end_pitch]
}
set spare_regfile_pattern ${design_prefix}u_estimator.u_regfile.g_entry*
set spare_read_pattern ${design_prefix}u_estimator.u_sequencer.read_entry*
set spare_operand_pattern ${design_prefix}u_estimator.u_regfile.operand*

# units where late changes land, the clock of their spare flops, and where
# their extra clusters stand around each one's registers (um)
set spare_focus [subst {
  axil axil_clk {${design_prefix}u_axil.config_*}
  control core_clk {${design_prefix}u_control.*}
  map_write core_clk {${design_prefix}u_estimator.u_recombine.map_we* ${design_prefix}u_estimator.u_recombine.map_en* ${design_prefix}u_estimator.u_recombine.blend_state*}
}]
set spare_focus_offsets {-9 0 9 0 0 9}

# placement; a floorplan whose densest band is fuller than the mainline's
# sets its own target density, so that the band keeps its cells rather than
# spreading them across the strips
set place_density 0.6
if {[dict exists $floorplan place_density]} {
  set place_density [dict get $floorplan place_density]
}

# routing; from the clock tree on, the nets of the trunk, which reach no
# register or memory, keep to M6 and M7 over the strips
set signal_layers M2-M7
set clock_layers M4-M7
set clock_trunk_layers M6-M7
set routing_adjustment 0.25

# fill
set fill_cells {}
foreach vt $vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# timing repair
set setup_margin 10
set hold_margin 10

# setup repair, with the register file's reads held to 100 ps more than the
# rest. Their slack is a deliverable, and the read decode and the wires from
# the file across the strips to the operand registers by the lanes were left
# at +79 to +103 ps by repair to the common margin. Held on placed wires
# alone, the routed crossings lost up to 57 ps again. The pins' uncertainty
# is the constraints' 27 ps and that 100 ps, for the repair alone.
set regfile_operand_clock_pins ${design_prefix}u_estimator.u_regfile.operand*/CLK
set regfile_read_uncertainty 127
proc repair_setup {margin} {
  set pins [get_pins $::regfile_operand_clock_pins]
  set_clock_uncertainty -setup $::regfile_read_uncertainty $pins
  repair_timing -setup -setup_margin $margin
  unset_clock_uncertainty -setup $pins
}

# the test modes beside the functional one, each at both corners, as sign-off
# times them; the functional mode keeps the scenes slow and fast, and its
# constraints must be read after set_mode func
proc add_test_modes {{corners {slow fast}}} {
  global macro_libs corner_libraries
  foreach {mode sdc_file} [list shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)] {
    set_mode $mode
    foreach corner $corners {
      define_scene ${corner}_$mode -mode $mode -liberty [concat [cell_libraries $corner_libraries($corner)] $macro_libs]
    }
    read_constraints $sdc_file
  }
  set_mode func
}

# slew, load and fanout repair; the scan controls are freed for it, since
# case analysis leaves the scan enable tree with no transitions to judge,
# though sign-off holds it to the limits
proc repair_design_with_scan_tree {} {
  set_mode func
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  read_constraints
}

# timing of a stage in every scene, appended to a report
proc report_stage_timing {file} {
  foreach report {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_design_area}
  } {
    tee -append -file $file $report
  }
  foreach scene {slow fast slow_shift fast_shift slow_capture fast_capture} {
    foreach report [list \
      [list report_checks -corner $scene -path_delay max -group_path_count 5 -format end] \
      [list report_checks -corner $scene -path_delay min -group_path_count 5 -format end]] {
      tee -append -file $file $report
    }
  }
  foreach report {
    {report_checks -corner slow -path_delay max -fields {slew capacitance fanout}}
    {report_checks -corner fast -path_delay min -fields {slew capacitance fanout}}
    {report_clock_latency -corner slow -digits 1}
    {report_clock_latency -corner fast -digits 1}
    {report_clock_skew -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  } {
    tee -append -file $file $report
  }
}
