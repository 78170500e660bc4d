# the testbench in the simulator, in four states or from a random start, and
# in Verilator as the sign-off builds it; runs and files come from design.json

SIMULATOR = poppy
VERILATOR = verilator
SIM_BUILD ?= build/tb
SIM_THREADS ?= 4

# DESIGN_JSON may name the 1.2 GHz grade's description (build/vgc/design_1200.json)
# or an ECO's patched copy (build/vgc-NAME/source/design.json)
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
BENCH_PERIOD = +period_ns=$(call design_field,[str(d["clocks"][0]["period_ns"])])
BENCH_FILES = $(call design_field,d["files"] + d["bench"]["files"])
BENCH_RUNS = $(call design_field,[p.split()[0][len("+test="):] for p in d["bench"]["plusargs"]])

# runs outside the design's twelve, too long for the sign-off's budget; make
# sim and make bench leave them out
EXTRA_RUNS = abort_sweep
bench_plusargs = $(if $(filter $(1),$(EXTRA_RUNS)),+test=$(1),$(call design_field,[p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"]))
bench_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(call bench_plusargs,$(1)))),1)

# a run passes when its log holds BENCH PASS and no error
bench_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1) \
  || { tail -30 $(1); echo "$(1): failed"; exit 1; }

.PHONY: sim sim-random-start bench model-check FORCE
.PHONY: $(addprefix sim-,$(BENCH_RUNS) $(EXTRA_RUNS)) $(addprefix sim-random-start-,$(BENCH_RUNS) $(EXTRA_RUNS))
.PHONY: $(addprefix bench-,$(BENCH_RUNS) $(EXTRA_RUNS))

$(SIM_BUILD)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) | cmp -s - $@ || printf '%s\n' $(BENCH_FILES) > $@

# simulator, four states from an unknown start
sim_command = $(SIMULATOR) sim -f $(SIM_BUILD)/files.f --top $(BENCH_TOP) --threads $(SIM_THREADS) \
  --timescale 1ns/1ps --seed $(call bench_seed,$(1)) $(2) $(call bench_plusargs,$(1)) $(BENCH_PERIOD)

sim: $(addprefix sim-,$(BENCH_RUNS))

$(addprefix sim-,$(BENCH_RUNS) $(EXTRA_RUNS)): sim-%: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/sim
	@echo "sim $*"
	@$(call sim_command,$*,) > $(SIM_BUILD)/sim/$*.log 2>&1; $(call bench_verdict,$(SIM_BUILD)/sim/$*.log)

# simulator, the block's registers and memories drawn at random before the first reset
sim-random-start: $(addprefix sim-random-start-,$(BENCH_RUNS))

$(addprefix sim-random-start-,$(BENCH_RUNS) $(EXTRA_RUNS)): sim-random-start-%: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/random-start
	@echo "sim from a random start $*"
	@$(call sim_command,$*,--two-state=random:$(call bench_seed,$*) --two-state-module vgc_top) \
	  > $(SIM_BUILD)/random-start/$*.log 2>&1; $(call bench_verdict,$(SIM_BUILD)/random-start/$*.log)

# Verilator, as the sign-off builds and runs the bench: its optimization
# level and its handling of unknowns, so that run times and results match
$(SIM_BUILD)/verilator/$(BENCH_TOP): $(SIM_BUILD)/files.f $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_THREADS) --Mdir $(@D) \
	  --x-assign unique --x-initial unique -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
	  --top-module $(BENCH_TOP) -f $(SIM_BUILD)/files.f -o $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { grep %Error $(@D)/build.log; exit 1; }

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS) $(EXTRA_RUNS)): bench-%: $(SIM_BUILD)/verilator/$(BENCH_TOP)
	@echo "bench $*"
	@$< $(call bench_plusargs,$*) $(BENCH_PERIOD) > $(SIM_BUILD)/verilator/$*.log 2>&1; \
	  $(call bench_verdict,$(SIM_BUILD)/verilator/$*.log)

# the reference model against hand-worked values
model-check:
	@mkdir -p $(SIM_BUILD)
	@$(SIMULATOR) sim model/vgc_model_pkg.sv tb/vgc_model_check.sv --top vgc_model_check \
	  > $(SIM_BUILD)/model_check.log 2>&1; grep -qx 'MODEL CHECK PASS' $(SIM_BUILD)/model_check.log \
	  || { cat $(SIM_BUILD)/model_check.log; exit 1; }

# the register file's write-port assertion on a case that collides both write
# ports on one entry, before any reset, after a reset one cycle short of the
# specified 16 and after a full one: passes only when the case runs to its
# end and the assertion fails after the full reset alone
REGFILE_CASE = tests/cases/regfile_write_collision_tb.sv
REGFILE_RTL ?= rtl/vgc_regfile.sv
regfile_case_files = rtl/vgc_pkg.sv rtl/vgc_clock_gate.sv $(REGFILE_RTL) tb/models/ICGx1_ASAP7_75t_L.v $(REGFILE_CASE)

.PHONY: test-regfile-assertion
test-regfile-assertion:
	@mkdir -p $(SIM_BUILD)/cases
	@log=$(SIM_BUILD)/cases/regfile_write_collision.log; \
	line=$$(grep -n 'assert (load_entry != coarse_entry)' $(REGFILE_RTL) | cut -d: -f1); \
	test -n "$$line" || { echo "$(REGFILE_RTL): no write-port assertion"; exit 1; }; \
	$(SIMULATOR) sim $(regfile_case_files) --top regfile_write_collision_tb --threads $(SIM_THREADS) \
	  --timescale 1ns/1ps > $$log 2>&1; status=$$?; \
	grep -qx 'CASE DONE' $$log || { tail -20 $$log; echo "$$log: the case did not run to its end"; exit 1; }; \
	awk -v place="$(REGFILE_RTL):$$line: [ProcAssertFail]" \
	  '/^CASE collision after reset$$/ { after = 1 } /ProcAssertFail/ { if (index($$0, place) && after) hits++; else others++ } \
	   END { exit !(hits > 0 && others == 0) }' $$log && [ $$status -ne 0 ] \
	  && echo "regfile assertion: fires on the collision after the full reset alone, at $(REGFILE_RTL):$$line" \
	  || { cat $$log; echo "$$log: the write-port assertion did not fire after the full reset alone"; exit 1; }

# assertions armed by a reset of the specified length, each on a case that
# gives it a bad input after a reset one cycle short of that length and after
# a full one; a case passes when it runs to its end and the named assertions
# fail after the full reset alone
LANE_RTL ?= rtl/vgc_lane.sv
LOADER_RTL ?= rtl/vgc_loader.sv
EGRESS_RTL ?= rtl/vgc_egress.sv
ESTIMATOR_RTL ?= rtl/vgc_estimator.sv
RECOMBINE_RTL ?= rtl/vgc_recombine.sv
estimator_case_files = $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(if $(filter rtl/vgc_estimator.sv,$(file)),$(ESTIMATOR_RTL),$(if $(filter rtl/vgc_recombine.sv,$(file)),$(RECOMBINE_RTL),$(file))))
assertion_case = SIM_THREADS=$(SIM_THREADS) tools/assertion_case.sh $(SIM_BUILD)/cases/$(1).log

.PHONY: test-assertion-cases test-lane-assertions test-loader-assertion test-egress-assertion test-estimator-assertions
test-assertion-cases: test-lane-assertions test-loader-assertion test-egress-assertion test-estimator-assertions \
  test-regfile-assertion

# the tap flag and operand change behind the closed pipeline gate
test-lane-assertions:
	@$(call assertion_case,lane_gate_change) lane_gate_change_tb 'CASE change after the full reset' \
	  '$(LANE_RTL):assert (operand_valid === tap_valid)' '$(LANE_RTL):assert (low_product[c] ===' \
	  -- rtl/vgc_pkg.sv rtl/vgc_clock_gate.sv $(LANE_RTL) tb/models/ICGx1_ASAP7_75t_L.v tests/cases/lane_gate_change_tb.sv

# a second row request before the first has ended
test-loader-assertion:
	@$(call assertion_case,loader_row_overlap) loader_row_overlap_tb 'CASE overlap after the full reset' \
	  '$(LOADER_RTL):assert (!active || count ==' \
	  -- rtl/vgc_pkg.sv $(LOADER_RTL) tests/cases/loader_row_overlap_tb.sv

# beats pushed into the full output buffer
test-egress-assertion:
	@$(call assertion_case,egress_full_push) egress_full_push_tb 'CASE overfill after the full reset' \
	  '$(EGRESS_RTL):assert (load || !in_valid' \
	  -- rtl/vgc_pkg.sv rtl/vgc_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v $(EGRESS_RTL) tests/cases/egress_full_push_tb.sv

# store requests of two units forced together
test-estimator-assertions:
	@$(call assertion_case,estimator_store_collision) estimator_store_collision_tb 'CASE collisions after the full reset' \
	  '$(ESTIMATOR_RTL):assert (!(loader_pyramid_en && recombine_pyramid_en))' \
	  '$(ESTIMATOR_RTL):assert (!(build_pyramid_en && (loader_pyramid_en' \
	  '$(ESTIMATOR_RTL):assert (!(build_level0_en && loader_level0_en))' \
	  '$(RECOMBINE_RTL):assert (!(coarse_next && loader_pyramid_next))' \
	  -- $(estimator_case_files) tb/models/ICGx1_ASAP7_75t_L.v tests/cases/estimator_store_collision_tb.sv
