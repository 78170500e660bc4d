# power of a sign-off run split by kind and by unit, and the memories'
# access counts of the workload run, which the split turns into predictions

ifndef router_run
include tools/tools.mk
endif
ifndef SIMULATOR
include tools/simulation.mk
endif

POWER_BUILD ?= build/power
POWER_THREADS ?= 4
POWER_RUN ?= build/vgc/signoff
POWER_REPORT ?= $(POWER_BUILD)/split_$(notdir $(POWER_RUN)).txt
POWER_COUNTS ?= $(POWER_BUILD)/counts.txt
power_check = scripts/run_check.sh

.PHONY: power-split power-counts test-power-split

# the split, with the predictions when POWER_COUNTS names a counts file
# power_split_run(run, report, log, reject, environment)
power_split_run = $(power_check) $(4) power_split $(3) 1800 \
  env POWER_RUN=$(1) POWER_REPORT=$(2) POWER_COUNTS=$(POWER_COUNTS) $(5) \
  $(router_run) scripts/power_split.tcl

power-split: THREADS = $(POWER_THREADS)
power-split: $(POWER_COUNTS)
	@mkdir -p $(dir $(POWER_REPORT))
	@$(call power_split_run,$(POWER_RUN),$(POWER_REPORT),$(POWER_BUILD)/split_$(notdir $(POWER_RUN)).log)
	@cat $(POWER_REPORT)

# the memory clock gate, if the wrappers use it, may not yet be in the
# design description
power_count_files = $(BENCH_FILES) \
  $(filter-out $(BENCH_FILES),$(wildcard rtl/vgc_memory_clock_gate.sv cells/ICGx5_ASAP7_75t_L.v)) \
  scripts/access_count.sv

power-counts: $(POWER_COUNTS)
	@cat $<

$(POWER_BUILD)/counts.txt: SIM_BUILD = $(POWER_BUILD)/counts
$(POWER_BUILD)/counts.txt: SIM_THREADS = $(POWER_THREADS)
$(POWER_BUILD)/counts.txt: $(DESIGN_JSON) $(power_count_files)
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(power_count_files) > $(SIM_BUILD)/files.f
	@$(call sim_command,workload,) > $(SIM_BUILD)/workload.log 2>&1; $(call bench_verdict,$(SIM_BUILD)/workload.log)
	@awk '/^\[core [0-9]+\]/ { cycles = substr($$2, 1, length($$2) - 1) } \
	  /^COUNT / { where = $$3; sub(/^vgc_tb\.dut\.?/, "", where); sub(/\.?u_[a-z]+_count$$/, "", where); \
	    print $$2, (where == "" ? "vgc_top" : where), $$4 } \
	  END { if (cycles == "") exit 1; print "cycles workload", cycles }' $(SIM_BUILD)/workload.log > $@.new \
	  || { echo "$(SIM_BUILD)/workload.log: no cycle count"; exit 1; }
	@test $$(grep -c '^access ' $@.new) -eq 9 -a $$(grep -c '^read ' $@.new) -eq 9 \
	  -a $$(grep -c '^busy u_estimator ' $@.new) -eq 1 -a $$(grep -c '^beat vgc_top ' $@.new) -eq 1 \
	  || { cat $@.new; echo "$(SIM_BUILD)/workload.log: not every count was printed"; exit 1; }
	@mv $@.new $@

# the split must fail on a run whose instance table is cut short, on a run
# without sign-off's clock groups, and where the stated powers do not give
# sign-off's total
power_case = $(POWER_BUILD)/cases
power_run_path = $(abspath $(POWER_RUN))

test-power-split: THREADS = $(POWER_THREADS)
test-power-split: $(POWER_COUNTS)
	@rm -rf $(power_case)
	@for case in truncated no_clocks; do \
	  mkdir -p $(power_case)/$$case/power; \
	  for entry in report.json layout parasitics activity; do \
	    ln -s $(power_run_path)/$$entry $(power_case)/$$case/$$entry; \
	  done; \
	  for file in $(power_run_path)/power/*; do \
	    ln -s $$file $(power_case)/$$case/power/; \
	  done; \
	done
	@rm $(power_case)/truncated/power/instances.tsv
	@head -n 300000 $(power_run_path)/power/instances.tsv > $(power_case)/truncated/power/instances.tsv
	@rm $(power_case)/no_clocks/power/clocks.log
	@sed 's/^\(macro_mw\.fakeram7_2048x39\) = .*/\1 = 6.0/' signoff/vgc.limits.toml > $(power_case)/limits.toml
	@$(call power_split_run,$(power_case)/truncated,$(power_case)/truncated.txt,$(power_case)/truncated.log,\
	  --reject 'FAIL power_split: .*instances.tsv has no line for')
	@$(call power_split_run,$(power_case)/no_clocks,$(power_case)/no_clocks.txt,$(power_case)/no_clocks.log,\
	  --reject 'FAIL power_split: no file .*/power/clocks.log')
	@$(call power_split_run,$(POWER_RUN),$(power_case)/stated.txt,$(power_case)/stated.log,\
	  --reject 'FAIL power_split: the parts sum to .* and sign-off gives',POWER_LIMITS=$(power_case)/limits.toml)
