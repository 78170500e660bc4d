# checks that sign-off does not make

include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_RTL ?= rtl/vgc_pkg.sv $(filter-out rtl/vgc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
run_check = scripts/run_check.sh

# the layout's top and memories, from the flow's settings of the floorplan
# that FLOORPLAN names
FLOORPLAN ?= vgc
export FLOORPLAN
layout_setting = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | FLOORPLAN=$(FLOORPLAN) tclsh)
CHECK_TOP := $(call layout_setting,top_module)
layout_memories := $(sort $(call layout_setting,macro_masters))

# the cases are drawn for the mainline's settings, and their stand-ins for
# the block are named as its top
case_top = vgc_top
test-check-vt test-check-reset-x test-check-scan test-check-insertion test-check-memory-clock-slew: FLOORPLAN = vgc

# the benches hold no instance of the block: the top under check is bound
# into them as dut by a one-line file, so that one bench serves every layout
# bound_top(bench, top, file)
bound_top = test -n "$(2)" && mkdir -p $(dir $(3)) && echo 'bind $(1) $(2) dut (.*);' > $(3)

.PHONY: check-vt check-reset-x check-scan check-insertion check-memory-clock-slew test-check-vt test-check-reset-x \
        test-check-scan test-check-insertion test-check-memory-clock-slew test-design-checks

test-design-checks: test-check-vt test-check-reset-x test-check-scan test-check-insertion test-check-memory-clock-slew

# netlist models: the kit's RVT cells, shells that give their LVT and SLVT
# names the same function, and the project's memory models
kit_cell_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v
memory_models = $(foreach master,$(layout_memories),tb/models/$(master).v)

# cell_shells(netlist, folder)
cell_shells = tclsh scripts/cell_models.tcl $(1) $(2)/cell_shells.v $(memory_models)
netlist_models = $(kit_cell_models) $(1)/cell_shells.v $(memory_models)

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
	$(call bound_top,reset_x_tb,$(CHECK_TOP),$(reset_x_build)/top.sv)
ifeq ($(RESET_X_NETLIST),)
	$(run_check) reset_x $(reset_x_build)/rtl.log 600 \
	  $(check_simulator) --top reset_x_tb $(CHECK_RTL) tb/models/ICGx1_ASAP7_75t_L.v cells/ICGx5_ASAP7_75t_L.v $(memory_models) \
	  scripts/reset_x_tb.sv $(reset_x_build)/top.sv
else
	$(call cell_shells,$(RESET_X_NETLIST),$(reset_x_build))
	$(run_check) reset_x $(reset_x_build)/netlist.log 600 \
	  $(check_netlist_simulator) --top reset_x_tb $(call netlist_models,$(reset_x_build)) $(RESET_X_NETLIST) \
	  scripts/reset_x_tb.sv $(reset_x_build)/top.sv
endif

# the case leaves a response valid without reset and stream data unknown
# while its valid is high; the known control outputs must not be named
test-check-reset-x:
	$(call bound_top,reset_x_tb,$(case_top),$(reset_x_build)/case_top.sv)
	$(run_check) --reject 'unknown: s_axil_bvalid m_axis_tdata$$' reset_x $(reset_x_build)/case.log 600 \
	  $(check_simulator) --top reset_x_tb tests/cases/reset_x_unknown_outputs.sv scripts/reset_x_tb.sv $(reset_x_build)/case_top.sv

# scan chains traced from a stitched netlist, then shifted through in the
# simulator; the stitching report must agree where there is one
SCAN_NETLIST ?= build/vgc/place.v
SCAN_CHAIN_REPORT ?= $(dir $(SCAN_NETLIST))reports/scan_chains.txt
SCAN_CHAIN_COUNT = 16
scan_build = $(CHECKS_BUILD)/scan

# scan_check(netlist, report, folder, top)
define scan_check
	$(call bound_top,scan_shift_tb,$(4),$(3)/top.sv)
	$(run_check) scan_chains $(3)/chains.log 600 \
	  env SCAN_NETLIST=$(1) SCAN_TOP=$(4) SCAN_CHAIN_REPORT=$(2) SCAN_CHAIN_COUNT=$(SCAN_CHAIN_COUNT) \
	  SCAN_CHAIN_FILE=$(3)/chains.txt $(check_router) scripts/scan_chains.tcl
	$(call cell_shells,$(1),$(3))
	$(run_check) scan_shift $(3)/shift.log 1200 \
	  $(check_netlist_simulator) --top scan_shift_tb $(call netlist_models,$(3)) $(1) scripts/scan_shift_tb.sv $(3)/top.sv \
	  +chains=$(3)/chains.txt
endef

check-scan:
	$(call scan_check,$(SCAN_NETLIST),$(SCAN_CHAIN_REPORT),$(scan_build),$(CHECK_TOP))

# the first case ties one flop's scan enable low, which the trace cannot see
# and the shift must; its chain 3 passes an inverter, so it inverts although
# it holds two flops. The second changes clock inside a chain with no lockup
# latch.
test-check-scan:
	$(call bound_top,scan_shift_tb,$(case_top),$(scan_build)/case_enable/top.sv)
	$(run_check) scan_chains $(scan_build)/case_enable/chains.log 600 \
	  env SCAN_NETLIST=tests/cases/scan_enable_tied.v SCAN_TOP=$(case_top) SCAN_CHAIN_REPORT= SCAN_CHAIN_COUNT=$(SCAN_CHAIN_COUNT) \
	  SCAN_CHAIN_FILE=$(scan_build)/case_enable/chains.txt $(check_router) scripts/scan_chains.tcl
	$(call cell_shells,tests/cases/scan_enable_tied.v,$(scan_build)/case_enable)
	$(run_check) --reject 'FAIL scan_shift: 1 of 16 chains' scan_shift $(scan_build)/case_enable/shift.log 600 \
	  $(check_netlist_simulator) --top scan_shift_tb $(call netlist_models,$(scan_build)/case_enable) \
	  tests/cases/scan_enable_tied.v scripts/scan_shift_tb.sv $(scan_build)/case_enable/top.sv \
	  +chains=$(scan_build)/case_enable/chains.txt
	@grep -q '^chain  3:    2 flops, inverting, .* 0 wrong bits' $(scan_build)/case_enable/shift.log \
	  || { echo "FAIL scan_shift: the case's chain 3 was not shifted as an inverting chain"; exit 1; }
	@grep -q '^chain  5:    2 flops, not inverting, .* [1-9][0-9]* wrong bits' $(scan_build)/case_enable/shift.log \
	  || { echo "FAIL scan_shift: the case's chain 5 was not the one rejected"; exit 1; }
	$(run_check) --reject 'fault: chain 5: .* on axil_clk follows a flop on core_clk with no lockup latch' scan_chains \
	  $(scan_build)/case_clock/chains.log 600 \
	  env SCAN_NETLIST=tests/cases/scan_clock_change.v SCAN_TOP=$(case_top) SCAN_CHAIN_REPORT= SCAN_CHAIN_COUNT=$(SCAN_CHAIN_COUNT) \
	  SCAN_CHAIN_FILE=$(scan_build)/case_clock/chains.txt $(check_router) scripts/scan_chains.tcl

# clock arrival at every register and memory clock pin, one corner a session;
# every memory of the layout must be reached
INSERTION_DEF ?= build/vgc/route.def
INSERTION_SPEF ?= $(basename $(INSERTION_DEF)).spef
INSERTION_SDC ?= constraints/vgc_func.sdc
INSERTION_CORNERS = SS FF TT
INSERTION_LIMIT_PS = 350
insertion_build = $(CHECKS_BUILD)/insertion

# insertion_run(corner, def, spef, sdc, log, reject, memories)
insertion_run = $(run_check) $(6) insertion_$(1) $(5) 900 \
  env INSERTION_DEF=$(2) INSERTION_SPEF=$(3) SDC_FILE=$(4) INSERTION_CORNER=$(1) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
  $(if $(7),INSERTION_MEMORY_COUNT=$(7)) $(check_router) scripts/check_insertion.tcl

check-insertion:
	@mkdir -p $(insertion_build)
	@rm -f $(insertion_build)/report.txt
	@status=0; \
	for corner in $(INSERTION_CORNERS); do \
	  $(call insertion_run,$$corner,$(INSERTION_DEF),$(INSERTION_SPEF),$(INSERTION_SDC),$(insertion_build)/$$corner.log) || status=1; \
	  sed -n '/^corner /,/^mean arrival/p' $(insertion_build)/$$corner.log >> $(insertion_build)/report.txt; \
	done; \
	cat $(insertion_build)/report.txt; \
	exit $$status

# the case's core_clk passes seven delay cells, over the limit at the slow
# corner and under it at the fast one, which its own session must show; the
# case has no memory, so a layout that expects one must fail
insertion_case_fault = fault: core_clk reaches core_flop1/CLK at 4[0-9]{2}\.[0-9] ps, over 350 ps
insertion_case_memories = fault: 0 memory clock pins reached, 0 memories in the layout, not 1

test-check-insertion:
	$(call insertion_run,SS,tests/cases/insertion_slow_tree.def,,tests/cases/insertion_slow_tree.sdc,$(insertion_build)/case_SS.log,\
	  --reject '$(insertion_case_fault)',0)
	$(call insertion_run,FF,tests/cases/insertion_slow_tree.def,,tests/cases/insertion_slow_tree.sdc,$(insertion_build)/case_FF.log,,0)
	$(call insertion_run,FF,tests/cases/insertion_slow_tree.def,,tests/cases/insertion_slow_tree.sdc,$(insertion_build)/case_memories.log,\
	  --reject '$(insertion_case_memories)',1)

# slew at the layout's memory clock pins in every mode, one corner a session.
# Sign-off's clock slew check reads register clock pins only. Each memory is
# held to the largest input transition of its Liberty's tables, and at TT
# also to the 60 ps held at register clock pins.
MEMORY_SLEW_DEF ?= build/vgc/final.def
MEMORY_SLEW_SPEF ?= $(basename $(MEMORY_SLEW_DEF)).spef
MEMORY_SLEW_MODES ?= func constraints/vgc_func.sdc shift constraints/vgc_shift.sdc capture constraints/vgc_capture.sdc
MEMORY_SLEW_CORNERS = SS TT FF
MEMORY_SLEW_TYPICAL_LIMIT_PS = 60
memory_slew_build = $(CHECKS_BUILD)/memory_slew

# memory_slew_run(corner, def, spef, modes, log, reject)
memory_slew_run = $(run_check) $(6) memory_slew_$(1) $(5) 900 \
  env MEMORY_SLEW_DEF=$(2) MEMORY_SLEW_SPEF=$(3) MEMORY_SLEW_MODES='$(4)' MEMORY_SLEW_CORNER=$(1) \
  MEMORY_SLEW_TYPICAL_LIMIT_PS=$(MEMORY_SLEW_TYPICAL_LIMIT_PS) $(check_router) scripts/check_memory_clock_slew.tcl

check-memory-clock-slew:
	@mkdir -p $(memory_slew_build)
	@status=0; \
	for corner in $(MEMORY_SLEW_CORNERS); do \
	  $(call memory_slew_run,$$corner,$(MEMORY_SLEW_DEF),$(MEMORY_SLEW_SPEF),$(MEMORY_SLEW_MODES),$(memory_slew_build)/$$corner.log) \
	    || status=1; \
	  sed -n '/^corner /,/^\(PASS\|FAIL\) /p' $(memory_slew_build)/$$corner.log > $(memory_slew_build)/$$corner.txt; \
	  grep -q "^PASS memory_slew_$$corner:" $(memory_slew_build)/$$corner.txt || status=1; \
	  cat $(memory_slew_build)/$$corner.txt; \
	done; \
	exit $$status

# the case's row cache is clocked from a buffer 150 um away and the other
# eight memories from buffers beside their pins, so the row cache alone must
# fail, in each of the three modes, over 227 ps at SS and over 60 ps at TT; a
# named extraction that is missing must fail too
memory_slew_case = tests/cases/memory_slew_far_driver
memory_slew_case_modes = func $(memory_slew_case).sdc shift $(memory_slew_case).sdc capture $(memory_slew_case).sdc
memory_slew_case_slow = fault: row_memory/clk in the capture mode: [0-9.]+ ps, over 227.0 ps
memory_slew_case_typical = fault: row_memory/clk in the func mode: [0-9.]+ ps, over 60.0 ps

test-check-memory-clock-slew:
	$(call memory_slew_run,SS,$(memory_slew_case).def,,$(memory_slew_case_modes),$(memory_slew_build)/case_SS.log,\
	  --reject '$(memory_slew_case_slow)')
	@grep -q '^FAIL memory_slew_SS: 3 fault(s)$$' $(memory_slew_build)/case_SS.log \
	  || { echo "FAIL memory_slew_SS: the case's faults were not the row cache's three"; exit 1; }
	$(call memory_slew_run,TT,$(memory_slew_case).def,,$(memory_slew_case_modes),$(memory_slew_build)/case_TT.log,\
	  --reject '$(memory_slew_case_typical)')
	$(call memory_slew_run,SS,$(memory_slew_case).def,$(memory_slew_build)/missing.spef,$(memory_slew_case_modes),\
	  $(memory_slew_build)/case_spef.log,--reject 'FAIL memory_slew_SS: no file .*/missing.spef')
