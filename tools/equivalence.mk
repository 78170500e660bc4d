# equivalence of the flow's last netlist with the RTL, scan held off
EQUIVALENCE_NETLIST ?= build/vgc/global_place.v
EQUIVALENCE_STAGES ?= build/vgc/synth_stages

# the layout's design description gives the top, its sources and its memories
EQUIVALENCE_DESIGN ?= design.json
equivalence_field = $(shell python3 -c 'import json; d = json.load(open("$(EQUIVALENCE_DESIGN)")); print(" ".join($(1)))')
EQUIVALENCE_TOP := $(call equivalence_field,[d["top"]])

# eqcheck refuses a path through a symbolic link, and build may be one
EQUIVALENCE_BUILD ?= build/equivalence
EQUIVALENCE_DIR = $(shell mkdir -p $(EQUIVALENCE_BUILD) && cd $(EQUIVALENCE_BUILD) && pwd -P)

equivalence_libraries = $(foreach vt,L R SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
  $(foreach master,$(call equivalence_field,d["macros"]),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)
EQUIVALENCE_RTL ?= $(call equivalence_field,d["files"])
equivalence_quoted = $(subst $(space),$(comma) ,$(foreach library,$(equivalence_libraries),'$(library)'))
space := $(subst ,, )
comma := ,

# cell models for the literal check, which reads them without judging them
equivalence_models = $(wildcard tb/models/*.v cells/*.v)

# The job runs with golden_x: free, so the netlist must agree with the RTL
# whatever an x of the reference holds. A reference whose findings leave a
# value of the RTL undefined (a read past the end of an array, an undriven
# signal, a full or parallel case) is refused before the proof, with the
# findings named. The reference writer gives x Const for every register that
# some arm of its block leaves unassigned, where the register's enable hides
# the x, so that line passes alone when no literal of the sources holds x or z.
# $(1) findings, $(2) top, $(3) sources, $(4) log of the literal check
equivalence_findings = \
  test -s $(1) || { echo "equivalence: no findings in $(1)"; exit 1; }; \
  test -n "$(equivalence_models)" || { echo "equivalence: no cell models in tb/models"; exit 1; }; \
  undefined=$$(grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' $(1) | grep -vx "x Const in $(2)"); \
  if grep -qx "x Const in $(2)" $(1) && ! gatesyn lint --top $(2) --known-constants \
      $(addprefix --ours ,$(equivalence_models)) $(3) > $(4) 2>&1; then \
    undefined=$$(printf '%s\n%s\n%s' "$$undefined" "x Const in $(2), and the sources are not free of x and z literals:" \
      "$$(grep -v '^generated-by' $(4))"); \
  fi; \
  if [ -n "$$undefined" ]; then \
    echo "equivalence: refused, the reference's findings leave values of the RTL undefined:"; \
    printf '%s\n' "$$undefined" | sed '/^$$/d; s/^/  /'; \
    exit 1; \
  fi

.PHONY: equivalence test-equivalence-findings
equivalence:
	test -s $(EQUIVALENCE_NETLIST) && test -d $(EQUIVALENCE_STAGES) && test -n "$(EQUIVALENCE_RTL)" && test -n "$(EQUIVALENCE_TOP)"
	test -d "$(EQUIVALENCE_DIR)" && rm -rf "$(EQUIVALENCE_DIR)/in" && mkdir "$(EQUIVALENCE_DIR)/in"
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	python3 scripts/without_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v $(EQUIVALENCE_TOP) scan_out
	gatesyn ref --top $(EQUIVALENCE_TOP) $(addprefix --lib ,$(equivalence_libraries)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@( $(call equivalence_findings,$(EQUIVALENCE_DIR)/findings.txt,$(EQUIVALENCE_TOP),$(EQUIVALENCE_RTL),$(EQUIVALENCE_DIR)/literals.log) )
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(EQUIVALENCE_TOP)'" \
	  "verilog_design2_top: '$(EQUIVALENCE_TOP)'" \
	  "liberty_files: [$(equivalence_quoted)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'axil_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { status=$$?; tail -20 run.log; echo "equivalence: not proved, exit $$status"; exit 1; }
	@grep -m1 "Verdict" $(EQUIVALENCE_DIR)/run.log
	@echo "equivalence: golden_x: $$(sed -n 's/^golden_x: //p' $(EQUIVALENCE_DIR)/job.yaml)"

# the findings rule on a read past the end of an array and on a written x,
# each of which must be refused for that reason
equivalence_cases = findings_read_past_end:'^ *x Index in findings_read_past_end$$' \
  findings_x_literal:'^ *x Const in findings_x_literal, and the sources are not free'

test-equivalence-findings:
	@rm -rf $(EQUIVALENCE_DIR)/cases && mkdir -p $(EQUIVALENCE_DIR)/cases
	@for entry in $(equivalence_cases); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; log=$(EQUIVALENCE_DIR)/cases/$$case; \
	  gatesyn ref --top $$case --findings $$log.findings -o $$log.ref.v tests/cases/$$case.sv > $$log.ref.log 2>&1 \
	    || { tail -20 $$log.ref.log; echo "$$case: no reference written"; exit 1; }; \
	  ( $(call equivalence_findings,$$log.findings,$$case,tests/cases/$$case.sv,$$log.literals) ) > $$log.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^equivalence: refused' $$log.log && grep -q "$$reason" $$log.log; then \
	    echo "$$case: refused"; \
	  else \
	    cat $$log.log; echo "$$case: not refused for its reason"; exit 1; \
	  fi; \
	done
