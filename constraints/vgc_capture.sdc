# clocks
# both clock ports carry the tester clock in capture mode, as in shift mode
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# capture mode
# scan_en low keeps every scan flop on its functional input and leaves the
# clock gates to their enables, so every functional path captures
set_case_analysis 0 [get_ports scan_en]
# scan_mode high takes both resets from their ports past the synchronizer
# stages to the reset registers, as in shift mode
set_case_analysis 1 [get_ports scan_mode]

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

# the tester applies every input and strobes every output on the tester
# clock, with the budgets of the scan ports in shift mode

# core_clk ports
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready scan_in* core_rst_n}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser scan_out*}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# axil_clk ports
set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready axil_rst_n}]
set_input_delay {*}$axil -max 2000 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$axil -max 2000 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs
