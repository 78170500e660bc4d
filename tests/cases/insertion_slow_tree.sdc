# clocks of the slow-tree case
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name axil_clk -period 1818 [get_ports axil_clk]
set_propagated_clock [all_clocks]
