# the project's own checks of targets and test structure that sign-off does not
# measure, each with a bad input that it must reject

include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_RTL ?= rtl/vgc_pkg.sv $(filter-out rtl/vgc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
run_check = scripts/run_check.sh

.PHONY: check-vt check-reset-x test-check-vt test-check-reset-x test-design-checks

test-design-checks: test-check-vt test-check-reset-x

# simulation models: the kit's RVT cells, shells that give their LVT and SLVT
# names the same function, the project's own flops, clock gate and memories
kit_cell_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v
own_cell_models = scripts/sequential_cells.v tb/models/ICGx1_ASAP7_75t_L.v
memory_models = tb/models/fakeram7_128x64.v tb/models/fakeram7_2048x39.v tb/models/fakeram_256x128.v

# cell_shells(netlist, folder)
cell_shells = tclsh scripts/cell_models.tcl $(1) $(2)/cell_shells.v $(own_cell_models) $(memory_models)
netlist_models = $(kit_cell_models) $(1)/cell_shells.v $(own_cell_models) $(memory_models)

# threshold mix of the placed standard cells
VT_DEF ?= build/vgc/place.def
SLVT_LIMIT_PCT = 35

check-vt:
	$(run_check) slvt_share $(CHECKS_BUILD)/vt/check.log 600 \
	  env VT_DEF=$(VT_DEF) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(check_router) scripts/check_vt.tcl

# half of the case's counted cells are SLVT; with its tap and filler counted
# the share would fall under the limit
test-check-vt:
	$(run_check) --reject 'FAIL slvt_share: 50.00 % of 4 cells' slvt_share $(CHECKS_BUILD)/vt/case.log 600 \
	  env VT_DEF=tests/cases/vt_slvt_heavy.def SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(check_router) scripts/check_vt.tcl

# four-state reset of the RTL, or of a netlist when one is named
RESET_X_NETLIST ?=
reset_x_build = $(CHECKS_BUILD)/reset_x

check-reset-x:
ifeq ($(RESET_X_NETLIST),)
	$(run_check) reset_x $(reset_x_build)/rtl.log 600 \
	  $(check_simulator) --top reset_x_tb $(CHECK_RTL) tb/models/ICGx1_ASAP7_75t_L.v $(memory_models) scripts/reset_x_tb.sv
else
	mkdir -p $(reset_x_build)
	$(call cell_shells,$(RESET_X_NETLIST),$(reset_x_build))
	$(run_check) reset_x $(reset_x_build)/netlist.log 600 \
	  $(check_netlist_simulator) --top reset_x_tb $(call netlist_models,$(reset_x_build)) $(RESET_X_NETLIST) scripts/reset_x_tb.sv
endif

# the case leaves a response valid without reset and stream data unknown
# while its valid is high; the known control outputs must not be named
test-check-reset-x:
	$(run_check) --reject 'unknown: s_axil_bvalid m_axis_tdata$$' reset_x $(reset_x_build)/case.log 600 \
	  $(check_simulator) --top reset_x_tb tests/cases/reset_x_unknown_outputs.sv scripts/reset_x_tb.sv
