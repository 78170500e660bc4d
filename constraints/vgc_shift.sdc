# clocks
# both clock ports carry the tester clock in shift mode
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en high puts every scan flop on its chain input and opens every clock
# gate
set_case_analysis 1 [get_ports scan_en]
# scan_mode high takes both resets from their ports past the synchronizer
# stages, so the tester holds them directly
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

# scan chains
set core [at_mean_arrival core_clk]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# stream interfaces
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_input_delay {*}$core -max 360 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 360 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# axi4-lite
set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$axil -max 1000 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$axil -max 1000 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# functional ports out of use
# while scan_en is high every scan flop takes its chain input, so the stream
# and axi4-lite inputs reach no register that shifts
set_false_path -from [concat $stream_inputs $axil_inputs]
# the tester strobes only scan_out while it shifts, so the functional outputs
# carry nothing to time
set_false_path -to [concat $stream_outputs $axil_outputs]

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set resets [get_ports {core_rst_n axil_rst_n}]
# through the test bypass each reset reaches the inputs of its domain's two
# reset registers; it keeps the functional bound of one core period, and the
# zero input delay above only names its clock; the bound is the faster
# grade's core period, which serves both grades
set_max_delay 833 -ignore_clock_latency -from $resets
# assertion is asynchronous and the tester holds the reset while it shifts,
# so no hold applies
set_false_path -hold -from $resets
