# speed grade
# the layout is built for the 1.2 GHz grade; the 1.1 GHz grade is timed with
# the global core_period set to 909 before this file is read
if {![info exists ::core_period]} {
  set ::core_period 833
}
set core_period $::core_period
set axil_period [expr {2 * $core_period}]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en low keeps every scan flop on its functional input and leaves the
# clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_mode low routes both resets through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk axil_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# stream interfaces on core_clk
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_input_delay {*}$core -max 360 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 360 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# axi4-lite on axil_clk
set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$axil -max 1000 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$axil -max 1000 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set resets [get_ports {core_rst_n axil_rst_n}]
# each reset enters only the first stage of its own two-stage synchronizer,
# so it is bounded by one core period instead of being timed to its clock,
# which the zero input delay above only names
set_max_delay $core_period -ignore_clock_latency -from $resets
# assertion is asynchronous and release is resampled, so no hold applies
set_false_path -hold -from $resets

# scan chains out of use
# scan_in reaches only the scan inputs of the chain heads, which take it only
# while scan_en is high; chains of both clocks start there, so it is bounded
# like an asynchronous input and not timed to one clock
set scan_inputs [get_ports scan_in*]
set_input_delay -clock core_clk 0 $scan_inputs
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# its value is never captured in this mode, so no hold applies
set_false_path -hold -from $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core 0 $scan_outputs
# the tester strobes scan_out only in shift mode, so the chain ends have no
# functional budget
set_false_path -to $scan_outputs
