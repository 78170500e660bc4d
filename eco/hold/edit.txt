# revision 3 on the spare cells of the release 2.1 layout. A net is the net
# on a pin of the base (CELL/PIN), a net that a spare's output drives here
# (a plain name), or the spare cluster's own tie net (high, low). A new
# register names the RTL register that it carries and the cells that it
# belongs beside.

# CTRL.HOLD register, on an axil_clk spare flop
cell spare_c01_flop_2 D=hold_next carries=u_axil.config_hold$_DFFE_PP_ near=u_axil.config_enable$_DFFE_PP_,u_axil.config_bypass$_DFFE_PP_
cell spare_c01_inv_1 A=spare_c01_flop_2/QN Y=hold
cell spare_c29_inv_1 A=u_axil.w_data[2]$_DFFE_PP_/QN Y=write_data
cell spare_c05_ao22_2 A1=_050196_/Y A2=write_data B1=u_axil.w_strb[0]$_DFFE_PP_/QN B2=hold Y=written
cell spare_c05_and2_1 A=written B=u_axil_reset.logic_rst$_DFF_P_/QN Y=written_kept
cell spare_c06_ao22_1 A1=written_kept A2=_082374_/Y B1=hold B2=_082375_/Y Y=hold_next

# read data: HOLD in bit 2 of CTRL, and bit 0 of ID
cell spare_c05_ao22_1 A1=_050185_/Y A2=hold B1=_050209_/Y B2=high Y=read_bit2
connect _050343_/B2 read_bit2
cell spare_c27_or2_1 A=_050333_/Y B=_050116_/Y Y=read_bit0
connect _050337_/A2 read_bit0

# copy of HOLD, taken with the shadow configuration, on a core_clk spare flop
cell spare_c43_flop_1 D=copy_next carries=u_control.map_hold$_DFFE_PP_ near=u_control.u_shadow_gate.u_icg,u_control.map_valid$_DFFE_PP_
cell spare_c06_nor2_1 A=spare_c01_flop_2/QN B=_081729_/B Y=copy_load
cell spare_c43_inv_1 A=u_control.u_shadow_gate.u_icg/ENA Y=shadow_idle
cell spare_c43_inv_2 A=spare_c43_flop_1/QN Y=copy
cell spare_c43_ao22_1 A1=u_control.u_shadow_gate.u_icg/ENA A2=copy_load B1=shadow_idle B2=copy Y=copy_next

# end of the work: MAP_VALID and the map's grid size kept while the copy is set
cell spare_c43_and2_2 A=_081728_/Y B=spare_c43_flop_1/QN Y=fill_kept
cell spare_c43_nand2_2 A=_081728_/Y B=spare_c43_flop_1/QN Y=fill_not_kept
cell spare_c04_ao22_1 A1=fill_kept A2=_081729_/A2 B1=_081729_/B B2=high Y=grid_load
connect _082394_/B2 fill_kept
connect _082395_/A1 fill_not_kept
connect _082395_/A2 fill_not_kept
connect _081731_/A grid_load
connect _081732_/A1 grid_load
connect _081734_/A1 grid_load
connect _081736_/A1 grid_load
connect _081738_/A1 grid_load
connect _081740_/A1 grid_load
connect _081742_/A1 grid_load
connect _081744_/A1 grid_load
connect _081746_/A1 grid_load
connect _081748_/A1 grid_load
connect _081750_/A1 grid_load
connect _081752_/A1 grid_load
connect _081754_/A1 grid_load

# glare map write enable, off while the copy is set
cell spare_c01_and2_1 A=_082412_/Y B=spare_c43_flop_1/QN Y=map_write
connect u_estimator.u_recombine.map_we$_DFF_P_/D map_write
