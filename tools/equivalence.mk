# equivalence of the flow's last netlist with the RTL, scan held off
EQUIVALENCE_NETLIST ?= build/vgc/global_place.v
EQUIVALENCE_STAGES ?= build/vgc/synth_stages

# eqcheck refuses a path through a symbolic link, and build may be one
EQUIVALENCE_BUILD ?= build/equivalence
EQUIVALENCE_DIR = $(shell mkdir -p $(EQUIVALENCE_BUILD) && cd $(EQUIVALENCE_BUILD) && pwd -P)

equivalence_libraries = $(foreach vt,L R SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
  $(foreach master,fakeram7_2048x39 fakeram_256x128 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)
EQUIVALENCE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
equivalence_quoted = $(subst $(space),$(comma) ,$(foreach library,$(equivalence_libraries),'$(library)'))
space := $(subst ,, )
comma := ,

# where the reference holds an x, such as a read past the end of an array,
# the netlist may take any value there, and the job says so
.PHONY: equivalence
equivalence:
	test -s $(EQUIVALENCE_NETLIST) && test -d $(EQUIVALENCE_STAGES) && test -n "$(EQUIVALENCE_RTL)"
	test -d "$(EQUIVALENCE_DIR)" && rm -rf "$(EQUIVALENCE_DIR)/in" && mkdir "$(EQUIVALENCE_DIR)/in"
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	python3 scripts/without_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v vgc_top scan_out
	gatesyn ref --top vgc_top $(addprefix --lib ,$(equivalence_libraries)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/findings.txt && echo dont_care || echo free); \
	echo "golden_x: $$golden_x, by the reference's findings"; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'vgc_top'" \
	  "verilog_design2_top: 'vgc_top'" \
	  "liberty_files: [$(equivalence_quoted)]" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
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
	grep -m1 "Verdict" $(EQUIVALENCE_DIR)/run.log
