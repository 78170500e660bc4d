# clock of the far-driver case, read in every mode
create_clock -name core_clk -period 909 [get_ports core_clk]
set_propagated_clock [all_clocks]
