DESIGN = vgc

# the layout: vgc, the mainline in release 1.1's outline, vgc_compact, the
# compact derivative, or vgc_4k, the 4K derivative; each has its floorplan,
# build folder and sign-off configurations of the same name
LAYOUT ?= vgc
BUILD ?= build/$(LAYOUT)
export FLOORPLAN := $(LAYOUT)
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
THREADS ?= 8

# a functional ECO on the routed layout, built beside it from the patches in
# eco/NAME/ (make eco-final ECO=NAME)
ECO ?=
ECO_BUILD ?= $(BUILD)-$(ECO)

# the design description of the layout; the 4K derivative's chooses its own
# package and store wrapper beside the shared sources. The source list is
# the layout's own even where the make of another layout, which exports its
# list, starts this one (make signoff); only the command line overrides it
DESIGN_FILE = $(if $(filter vgc_4k,$(LAYOUT)),design_4k.json,design.json)
ifeq ($(LAYOUT),vgc_4k)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
else
RTL_FILES := rtl/vgc_pkg.sv $(filter-out rtl/vgc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FILE ?= constraints/vgc_func.sdc
SHIFT_SDC_FILE ?= constraints/vgc_shift.sdc
CAPTURE_SDC_FILE ?= constraints/vgc_capture.sdc
PICTURE_DEF ?= $(BUILD)/place.def
PICTURE_RESOLUTION ?= 0.25

export BUILD_DIR := $(BUILD)
export RTL_FILES SDC_FILE SHIFT_SDC_FILE CAPTURE_SDC_FILE THREADS
export SYNTH_THREADS := $(THREADS)

include tools/tools.mk
-include tools/simulation.mk
include scripts/power.mk

.PHONY: all synth floorplan scan global_place place ci-place check test-check picture \
        cts route eco final signoff own-checks views layout-image clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: place

# content stamps: a stage is redone when the content of an input changes, not its date
stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

$(STAMPS)/rtl.list: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_FILES) | cmp -s - $@ || echo $(RTL_FILES) > $@

# runs one stage with its log, its run time and, on failure, the end of its log
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(1)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time; \
	  if [ $$status -ne 0 ]; then tail -40 $(LOGS)/$(1).log; exit $$status; fi
endef

layout_inputs = $(SDC_FILE) flow/settings.tcl

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMPS)/rtl.list $(call stamps,$(RTL_FILES) $(SDC_FILE) tools/synthesis.tcl tools/tools.mk flow/settings.tcl)
	$(call run_stage,synth,$(synthesis_run))

# layout stages, each from the database of the one before, each writing its
# database, its DEF and its netlist
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def $(BUILD)/floorplan.v &: $(call stamps,$(BUILD)/synth.v flow/floorplan.tcl flow/footprint_release_1_1.def $(layout_inputs))
	$(call run_stage,floorplan,$(router_run) flow/floorplan.tcl)

# from the clock tree on, repair and reports time the test modes too
define layout_stage
$(BUILD)/$(1).odb $(BUILD)/$(1).def $(BUILD)/$(1).v &: $(call stamps,$(BUILD)/$(2).odb flow/$(1).tcl $(layout_inputs) $(3))
	$$(call run_stage,$(1),$$(router_run) flow/$(1).tcl)
endef
$(eval $(call layout_stage,scan,floorplan,flow/spares.tcl))
$(eval $(call layout_stage,global_place,scan))
$(eval $(call layout_stage,place,global_place))
$(eval $(call layout_stage,cts,place,$(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)))
$(eval $(call layout_stage,route,cts,$(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)))
$(eval $(call layout_stage,eco,route,$(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)))
$(eval $(call layout_stage,final,eco,$(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)))

# the final layout streamed with the kit's cell layouts by the open layout tool,
# from the views that the final stage lists
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream.py
	$(call run_stage,stream,klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final.def \
	  -rd views_file=$(BUILD)/stream_views.txt -rd gds_file=$@)

# the stamp of a built file follows the file
$(foreach file,synth.v floorplan.odb scan.odb global_place.odb place.odb cts.odb route.odb eco.odb,\
  $(eval $(STAMPS)/$(BUILD)/$(file).sha256: $(BUILD)/$(file)))

# failing endpoints of a placed stage by unit and path class, before setup
# repair when MEASURE_STAGE is global_place
MEASURE_STAGE ?= global_place

.PHONY: measure
measure: $(BUILD)/$(MEASURE_STAGE).odb flow/measure.tcl
	$(call run_stage,measure_$(MEASURE_STAGE),env MEASURE_STAGE=$(MEASURE_STAGE) $(router_run) flow/measure.tcl)
	@sed -n '/^failing endpoints at/,$$p' $(BUILD)/reports/measure_$(MEASURE_STAGE).txt

# the flow as CI runs it: through global placement, then the constraints, memories and supplies
ci-place: $(BUILD)/global_place.odb
	$(call run_stage,check,env CHECK_DB=$(BUILD)/global_place.odb CHECK_LEGAL=0 $(router_run) flow/check.tcl)

check: $(BUILD)/place.odb
	$(call run_stage,check,env CHECK_DB=$(BUILD)/place.odb CHECK_LEGAL=1 $(router_run) flow/check.tcl)

# the checks pass the design as built, and reject a broken database or broken
# constraints, each for its own fault
check_cases = memory_overlap:overlap memory_turned:stands.MX supply_open:supply.pin \
  sdc_unmatched:no_such_port sdc_unconstrained:m_axis_tvalid

test-check: $(BUILD)/global_place.odb
	@mkdir -p $(BUILD)/cases
	@env CHECK_DB=$(BUILD)/global_place.odb CHECK_LEGAL=0 $(router_run) flow/check.tcl > $(BUILD)/cases/as_built.log 2>&1 \
	  || { echo "as built: the checks fail, see $(BUILD)/cases/as_built.log"; exit 1; }
	@for entry in $(check_cases); do \
	  case=$${entry%%:*}; fault=$$(echo $${entry#*:} | tr . ' '); \
	  db=$(BUILD)/global_place.odb; sdc=$(SDC_FILE); log=$(BUILD)/cases/$$case.log; \
	  case $$case in \
	    sdc_unmatched) sdc=$(BUILD)/cases/$$case.sdc; \
	      { cat $(SDC_FILE); echo 'set_false_path -from [get_ports no_such_port]'; } > $$sdc ;; \
	    sdc_unconstrained) sdc=$(BUILD)/cases/$$case.sdc; \
	      { cat $(SDC_FILE); echo 'unset_output_delay -clock core_clk [get_ports m_axis_tvalid]'; } > $$sdc ;; \
	    *) db=$(BUILD)/cases/$$case.odb; \
	      env CHECK_DB=$(BUILD)/global_place.odb CHECK_CASE=$$case CASE_DB=$$db \
	        $(router_run) flow/check_cases.tcl > $(BUILD)/cases/$$case.make.log 2>&1 \
	        || { echo "$$case: the broken database was not made"; exit 1; } ;; \
	  esac; \
	  if env CHECK_DB=$$db CHECK_LEGAL=0 SDC_FILE=$$sdc $(router_run) flow/check.tcl > $$log 2>&1; then \
	    echo "$$case: the checks passed a broken design"; exit 1; \
	  fi; \
	  grep -q "$$fault" $$log || { echo "$$case: no fault '$$fault' in $$log"; exit 1; }; \
	  echo "$$case: rejected for $$fault"; \
	done

# layout picture of any stage's DEF, drawn by the open tool beside the DEF
picture: $(PICTURE_DEF:.def=.png)

draw_picture = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) \
  openroad -no_init -no_splash -exit flow/picture.tcl

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl flow/settings.tcl
	$(call run_stage,picture,$(call draw_picture,$<,$@,$(PICTURE_RESOLUTION)))

# the documents' picture of the final layout, coarse enough to stay small
LAYOUT_IMAGE = doc/images/$(LAYOUT)_layout.png
LAYOUT_IMAGE_RESOLUTION ?= 0.4

layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(BUILD)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(call run_stage,layout_image,$(call draw_picture,$<,$@,$(LAYOUT_IMAGE_RESOLUTION)))

# sign-off and hand-off views come with the routed database
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# one layout, judged at both speed grades; the 1.2 GHz grade reads a design
# description that differs from the layout's only in its clock periods
GRADE_DESIGN = $(BUILD)/design_1200.json

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(DESIGN_FILE) scripts/grade_design.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $(DESIGN_FILE) 0.833 $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the three layouts, one after the other, each built and signed off at both
# grades with its own checks and the ECO stage's tests; every part runs, and
# the target fails if any part fails
LAYOUTS = vgc vgc_compact vgc_4k

.PHONY: signoff-layout
signoff:
	@failed=""; \
	for layout in $(LAYOUTS); do \
	  $(MAKE) --no-print-directory -f Makefile signoff-layout LAYOUT=$$layout || failed="$$failed $$layout"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off passed: $(LAYOUTS)"

# each layout's make takes its own sources when the make of another layout
# starts it, as make signoff does: for each layout as the starting one, every
# layout's list equals the list that it takes when started alone, and holds
# the module that its design description names as the top
.PHONY: rtl-files test-layout-sources layout-sources-from
rtl-files:
	@echo $(RTL_FILES)

test-layout-sources:
	@for start in $(LAYOUTS); do \
	  $(MAKE) --no-print-directory -f Makefile layout-sources-from LAYOUT=$$start || exit 1; \
	done

layout-sources-from:
	@for layout in $(LAYOUTS); do \
	  taken=$$($(MAKE) --no-print-directory -f Makefile rtl-files LAYOUT=$$layout) || exit 1; \
	  own=$$(env -u RTL_FILES $(MAKE) --no-print-directory -f Makefile rtl-files LAYOUT=$$layout) || exit 1; \
	  design=$$(env -u RTL_FILES $(MAKE) --no-print-directory -f Makefile design-file LAYOUT=$$layout) || exit 1; \
	  top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $$design) || exit 1; \
	  if [ "$$taken" != "$$own" ]; then \
	    echo "from $(LAYOUT): $$layout takes the sources '$$taken', not its own '$$own'"; exit 1; \
	  fi; \
	  grep -qw "^module $$top" $$taken || { echo "from $(LAYOUT): no module $$top in the sources of $$layout"; exit 1; }; \
	  echo "from $(LAYOUT): $$layout takes its own $$(echo $$taken | wc -w) sources, with its top $$top"; \
	done

.PHONY: design-file
design-file:
	@echo $(DESIGN_FILE)

# the start of the 4K derivative's [frozen] ports, pins, pin order and
# outline, the committed footprint of its release 3.2 layout, whose ports and
# pin order are release 1.1's; make footprint-4k RELEASE_DEF=... writes it
# again from that layout's final DEF
FROZEN_START = $(if $(filter vgc_4k,$(LAYOUT)),flow/footprint_4k_release_3_2.def)

RELEASE_DEF ?=

.PHONY: footprint-4k
footprint-4k: scripts/footprint.py
	@test -n "$(RELEASE_DEF)" || { echo "name the final DEF of the 4K derivative's release 3.2 layout: RELEASE_DEF=..."; exit 1; }
	python3 scripts/footprint.py $(RELEASE_DEF) flow/footprint_4k_release_3_2.def \
	  "the final DEF of release 3.2's 4K derivative, $(RELEASE_DEF)"

signoff-layout: $(BUILD)/final.gds $(GRADE_DESIGN) $(FROZEN_START)
	@failed=""; \
	signoff run signoff/$(LAYOUT).toml --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || failed="$$failed 1100"; \
	signoff run signoff/$(LAYOUT)_1200.toml --out $(BUILD)/signoff_1200 $(SIGNOFF_FLAGS) || failed="$$failed 1200"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) test-eco-stages || failed="$$failed eco-stages"; \
	if [ -n "$$failed" ]; then echo "sign-off of $(LAYOUT) failed:$$failed"; exit 1; fi; \
	echo "sign-off of $(LAYOUT) passed: both grades, own checks and ECO stage tests"

# the project's own checks and reports on a final layout, the release's or
# the ECO's; every one runs, and the target fails if any of them fails
LAYOUT_BUILD ?= $(BUILD)
CHECK_RTL ?= $(RTL_FILES)

own_checks = \
  "-f scripts/design_checks.mk check-vt VT_DEF=$(LAYOUT_BUILD)/final.def" \
  "-f scripts/design_checks.mk check-scan SCAN_NETLIST=$(LAYOUT_BUILD)/final.v" \
  "-f scripts/design_checks.mk check-reset-x" \
  "-f scripts/design_checks.mk check-reset-x RESET_X_NETLIST=$(LAYOUT_BUILD)/final.v" \
  "-f scripts/design_checks.mk check-insertion INSERTION_DEF=$(LAYOUT_BUILD)/final.def" \
  "-f scripts/design_checks.mk check-memory-clock-slew MEMORY_SLEW_DEF=$(LAYOUT_BUILD)/final.def" \
  "-f scripts/checks.mk check-floorplan FLOORPLAN_DEF=$(LAYOUT_BUILD)/final.def FLOORPLAN=$(LAYOUT)" \
  "-f scripts/reports.mk report-regfile REGFILE_DEF=$(LAYOUT_BUILD)/final.def REPORTS_BUILD=$(LAYOUT_BUILD)/reports REGFILE_BUILD=$(LAYOUT_BUILD)/checks/regfile"

own-checks: $(LAYOUT_BUILD)/final.gds
	@failed=""; \
	for check in $(own_checks); do \
	  echo "== $$check"; \
	  $(MAKE) -f Makefile $$check CHECKS_BUILD=$(LAYOUT_BUILD)/checks CHECK_RTL="$(CHECK_RTL)" || failed="$$failed; $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed$$failed"; exit 1; fi

# hand-off views of the layout: GDS, LEF, netlist, SDC of the three modes for
# each grade, and Liberty and SPEF for each corner, one corner a session; the
# timing models are made from the 1.2 GHz functional constraints without
# their driving cells, which the models would count into every arc, and
# carry no arc to scan_out, whose paths those constraints declare false
VIEWS_BUILD ?= $(BUILD)
VIEWS = $(VIEWS_BUILD)/views
VIEW_NAME = $(if $(filter vgc_4k,$(LAYOUT)),vgc_4k,vgc)
VIEW_CORNERS = slow typical fast

# the layout's views with its spare-cell report
views: layout-views

.PHONY: layout-views
layout-views: $(VIEWS)/$(VIEW_NAME).gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib) \
  $(VIEWS)/regfile.txt $(VIEWS)/insertion.txt $(VIEWS)/spare_cells.txt

# each spare cell with its master, place, cluster, clock and use, the count
# by kind, the distance from every logic cell to its nearest cluster, and the
# free spares within 25 um of the logic that late changes reach
SPARE_EDIT ?=
spare_near = \
  --near 'CTRL logic of the AXI4-Lite slave=u_axil.config_enable*,u_axil.config_bypass*,u_axil.config_hold*,u_axil.s_axil_rdata[0]*,u_axil.s_axil_rdata[2]*,u_axil.w_data[2]*,u_axil.w_strb[0]*' \
  --near 'shadow copy of the control unit=u_control.u_shadow_gate*,u_control.map_valid*,u_control.map_hold*,u_control.map_grid*' \
  --near 'map write enable=u_estimator.u_recombine.map_we*'
DESIGN_PREFIX = $(if $(filter vgc_4k,$(LAYOUT)),u_core.)

$(VIEWS)/spare_cells.txt: $(VIEWS_BUILD)/final.gds scripts/spare_cells.py $(SPARE_EDIT)
	@mkdir -p $(@D)
	python3 scripts/spare_cells.py --def $(VIEWS_BUILD)/final.def --netlist $(VIEWS_BUILD)/final.v --report $@ \
	  $(if $(DESIGN_PREFIX),--prefix $(DESIGN_PREFIX)) $(spare_near) $(if $(SPARE_EDIT),--edit $(SPARE_EDIT))

# reports handed over with the views: the register file's area and its read
# and bypass slack at SS and FF, and the insertion delay of each clock at
# every corner
$(VIEWS)/regfile.txt: $(VIEWS_BUILD)/final.gds
	@mkdir -p $(@D)
	$(MAKE) -f scripts/reports.mk report-regfile REGFILE_DEF=$(VIEWS_BUILD)/final.def REGFILE_REPORT=$@

$(VIEWS)/insertion.txt: $(VIEWS_BUILD)/final.gds
	@mkdir -p $(@D)
	$(MAKE) -f scripts/design_checks.mk check-insertion INSERTION_DEF=$(VIEWS_BUILD)/final.def CHECKS_BUILD=$(VIEWS)/checks
	cp $(VIEWS)/checks/insertion/report.txt $@

$(VIEWS)/$(VIEW_NAME).gds: $(VIEWS_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(VIEW_NAME)_views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(VIEW_NAME)_%.lib: LOGS = $(VIEWS_BUILD)/logs
$(VIEWS)/$(VIEW_NAME)_%.lib: $(VIEWS_BUILD)/final.gds $(VIEWS)/$(VIEW_NAME)_views.sdc $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) flow/views.tcl
	$(call run_stage,views_$*,env BUILD_DIR=$(VIEWS_BUILD) VIEW_CORNER=$* VIEW_SDC_FILE=$(VIEWS)/$(VIEW_NAME)_views.sdc \
	  $(router_run) flow/views.tcl)
	python3 scripts/check_untimed_ports.py $@ 'scan_out*'

# the pin checks' reference, release 1.1's pins as a LEF written from its
# footprint; REFERENCE_LEF may name an earlier release's hand-off LEF instead
FOOTPRINT_LEF = $(VIEWS_BUILD)/pin_reference/vgc_release_1_1.lef
REFERENCE_LEF ?= $(FOOTPRINT_LEF)

$(FOOTPRINT_LEF): flow/footprint_release_1_1.def scripts/footprint_lef.py
	@mkdir -p $(@D)
	python3 scripts/footprint_lef.py $< $@

# size and pins of the hand-off LEF against REFERENCE_LEF, which the grades
# must keep; of the three layouts only the mainline has release 1.1's outline
.PHONY: compare-pins
compare-pins: $(VIEWS)/$(VIEW_NAME)_slow.lib $(REFERENCE_LEF)
	python3 scripts/compare_lef_pins.py $(REFERENCE_LEF) $(VIEWS)/$(VIEW_NAME).lef

# pin names, direction and use, and each signal pin's edge and place in the
# order along it, against REFERENCE_LEF; size and pin positions may differ
.PHONY: compare-pin-order test-compare-pin-order
compare-pin-order: $(VIEWS)/$(VIEW_NAME)_slow.lib $(REFERENCE_LEF)
	python3 scripts/compare_lef_pins.py --order $(REFERENCE_LEF) $(VIEWS)/$(VIEW_NAME).lef

# copies of REFERENCE_LEF with two west pins swapped in place and an east pin
# put on the south edge, which the order check must fail on; the reference
# against itself must pass
PIN_ORDER_CASES ?= $(BUILD)/pin_order_cases

test-compare-pin-order: scripts/compare_lef_pins.py $(REFERENCE_LEF)
	@mkdir -p $(PIN_ORDER_CASES)
	@python3 -c 'import re, sys; names = {sys.argv[3]: sys.argv[4], sys.argv[4]: sys.argv[3]}; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"^(  (?:PIN|END) )(\S+)$$", lambda match: match.group(1) + names.get(match.group(2), match.group(2)), text, flags=re.M))' \
	  $(REFERENCE_LEF) $(PIN_ORDER_CASES)/swapped.lef 's_axis_tdata[0]' 's_axis_tdata[1]'
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pin = re.search(r"^  PIN %s$$.*?^  END %s$$" % (re.escape(sys.argv[3]), re.escape(sys.argv[3])), text, re.S | re.M); \
	  open(sys.argv[2], "w").write(text[:pin.start()] + re.sub(r"RECT [^;]*;", "RECT " + sys.argv[4] + " ;", pin.group(0)) + text[pin.end():])' \
	  $(REFERENCE_LEF) $(PIN_ORDER_CASES)/moved.lef 'm_axis_tdata[0]' '60.0 0 60.024 0.084'
	@python3 scripts/compare_lef_pins.py --order $(REFERENCE_LEF) $(REFERENCE_LEF) > $(PIN_ORDER_CASES)/same.log \
	  || { echo "same: the reference failed against itself"; cat $(PIN_ORDER_CASES)/same.log; exit 1; }
	@echo "same: $$(tail -n 1 $(PIN_ORDER_CASES)/same.log)"
	@for entry in 'swapped:west edge place .* holds s_axis_tdata\[0\], was s_axis_tdata\[1\]' \
	    'moved:m_axis_tdata\[0\] is on the south edge, was on the east'; do \
	  case=$${entry%%:*}; fault=$${entry#*:}; log=$(PIN_ORDER_CASES)/$$case.log; \
	  if python3 scripts/compare_lef_pins.py --order $(REFERENCE_LEF) $(PIN_ORDER_CASES)/$$case.lef > $$log 2>&1; then \
	    echo "$$case: the check passed a broken LEF"; exit 1; \
	  fi; \
	  grep -q "^$$fault$$" $$log && grep -q "^FAIL " $$log || { echo "$$case: no FAIL on '$$fault'"; cat $$log; exit 1; }; \
	  echo "$$case: $$(grep -m1 "^$$fault$$" $$log), $$(tail -n 1 $$log)"; \
	done

# functional ECO on the routed database: the patches of eco/NAME/ applied to
# a copy of the RTL, the testbench and the model
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the change, as in make $(MAKECMDGOALS) ECO=NAME, with its patches in eco/NAME/)
endif
ifeq ($(wildcard eco/$(ECO)/*.patch),)
$(error eco/$(ECO)/ holds no patch)
endif
endif
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
eco_copied = design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v cells/*.v model/*.sv))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(call stamps,$(eco_copied) $(ECO_PATCHES) scripts/eco_design.py)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(eco_copied) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(ECO_SOURCE)
	@python3 scripts/grade_design.py $(ECO_SOURCE)/design.json 0.833 $(ECO_SOURCE)/design_1200.json
	@echo "patched copy in $(ECO_SOURCE)"

# the patched copy synthesized as the release was
ECO_RTL_FILES = $(ECO_SOURCE)/rtl/vgc_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/vgc_pkg.sv,$(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

$(foreach file,$(ECO_RTL_FILES),$(eval $(STAMPS)/$(file).sha256: $(ECO_SOURCE)/design.json))

$(ECO_BUILD)/synth.v: LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/synth.v: $(call stamps,$(ECO_RTL_FILES) $(SDC_FILE) tools/synthesis.tcl tools/tools.mk flow/settings.tcl)
	$(call run_stage,eco_synth,env BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(synthesis_run))

# the edits: the patched synthesis's logic for every changed register input,
# and the release logic that it leaves without a load; predicted before the
# layout is touched
ECO_LIBERTY = $(foreach vt,L R SL,$(foreach group,INVBUF SIMPLE AO OA,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)))

.PHONY: eco-edits eco-final eco-signoff
eco-edits: $(ECO_BUILD)/edits.tcl

$(ECO_BUILD)/edits.tcl $(ECO_BUILD)/reports/eco_prediction.txt &: $(ECO_BUILD)/synth.v $(BUILD)/synth.v $(BUILD)/final.v scripts/eco_cones.py
	@mkdir -p $(ECO_BUILD)/reports
	$(call run_stage,eco_edits,python3 scripts/eco_cones.py --patched $(ECO_BUILD)/synth.v --release $(BUILD)/synth.v \
	  --database $(BUILD)/final.v --liberty $(ECO_LIBERTY) --prefix eco_$(ECO) \
	  --edits $(ECO_BUILD)/edits.tcl --report $(ECO_BUILD)/reports/eco_prediction.txt)

# the edits made on the routed release database, placed, repaired, routed and filled
eco-final: $(ECO_BUILD)/final.gds

ifeq ($(wildcard eco/$(ECO)/edit.txt),)
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/edits.tcl $(BUILD)/final.odb flow/functional_eco.tcl $(layout_inputs) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)
	$(call run_stage,eco_layout,env BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(BUILD)/final.odb ECO_EDITS=$(ECO_BUILD)/edits.tcl \
	  ECO_PREFIX=eco_$(ECO) $(router_run) flow/functional_eco.tcl)
endif

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/stream.py
	$(call run_stage,eco_stream,klayout -zz -r flow/stream.py -rd def_file=$(ECO_BUILD)/final.def \
	  -rd views_file=$(ECO_BUILD)/stream_views.txt -rd gds_file=$@)

$(ECO_BUILD)/edits.tcl $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds: LOGS = $(ECO_BUILD)/logs

# metal-only ECO on the routed base: the gate-level edit of eco/NAME/edit.txt
# made on its spare cells, with every cell and fill cell of the base in
# place, only the changed nets routed, and the masks that differ listed
.PHONY: eco-metal
ECO_EDIT = eco/$(ECO)/edit.txt

eco-metal: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/masks.txt $(ECO_BUILD)/synth.v

ifneq ($(wildcard $(ECO_EDIT)),)
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_EDIT) $(BUILD)/final.odb flow/metal_eco.tcl $(layout_inputs) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)
	$(call run_stage,eco_metal,env BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(BUILD)/final.odb ECO_EDIT=$(ECO_EDIT) \
	  ECO_PREFIX=eco_$(ECO) $(router_run) flow/metal_eco.tcl)
	cp $(BUILD)/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt
endif

$(ECO_BUILD)/reports/masks.txt: $(BUILD)/final.gds $(ECO_BUILD)/final.gds scripts/mask_diff.py
	$(call run_stage,eco_masks,python3 scripts/mask_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds --report $@)
$(ECO_BUILD)/reports/masks.txt: LOGS = $(ECO_BUILD)/logs

# the base's paths through the nets that the edit joins, before the edit
.PHONY: eco-paths
eco-paths: $(ECO_BUILD)/reports/eco_paths_before.txt

$(ECO_BUILD)/reports/eco_paths_before.txt: $(ECO_EDIT) $(BUILD)/final.odb flow/eco_paths.tcl
	$(call run_stage,eco_paths,env BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(BUILD)/final.odb \
	  ECO_START_SPEF=$(BUILD)/final.spef ECO_EDIT=$(ECO_EDIT) $(router_run) flow/eco_paths.tcl)
$(ECO_BUILD)/reports/eco_paths_before.txt: LOGS = $(ECO_BUILD)/logs

# the stage's refusals on a routed base, the build's own or another's folder
# (ECO_TEST_BASE), from the test edits of tests/cases/, which name spares,
# their clusters' tie nets and a register by its RTL name only
ECO_TEST_BASE ?= $(BUILD)
ECO_CASES ?= $(BUILD)/eco_cases
ECO_CASE_SUFFIX = $(if $(filter vgc_4k,$(LAYOUT)),_4k)
ECO_VALID_EDIT ?= tests/cases/eco_valid$(ECO_CASE_SUFFIX).txt
ECO_MISSING_EDIT ?= tests/cases/eco_missing_spare$(ECO_CASE_SUFFIX).txt
ECO_TAKEN_DB ?= $(ECO_CASES)/valid/final.odb

.PHONY: test-eco-missing test-eco-taken test-mask-diff test-eco-stages

metal_eco_case = env BUILD_DIR=$(ECO_CASES)/$(1) ECO_START_DB=$(2) ECO_EDIT=$(3) ECO_PREFIX=eco_test \
  $(router_run) flow/metal_eco.tcl > $(ECO_CASES)/$(1).log 2>&1

define stage_refuses
if $(call metal_eco_case,$(1),$(2),$(3)); then \
  echo "$(1): the edit of $(3) was made on $(2): $$(grep -m1 -o 'metal-only edit: .*' $(ECO_CASES)/$(1).log)"; exit 1; \
fi; \
grep -q "^Error: .* is $(4)" $(ECO_CASES)/$(1).log \
  || { echo "$(1): the stage failed, but not on a $(4) spare; end of $(ECO_CASES)/$(1).log:"; tail -n 5 $(ECO_CASES)/$(1).log; exit 1; }; \
echo "$(1): passed, the stage refused the edit with $$(grep -m1 "^Error: .* is $(4)" $(ECO_CASES)/$(1).log)"
endef

# an edit that names a spare the base lacks
test-eco-missing: $(ECO_TEST_BASE)/final.odb $(ECO_MISSING_EDIT) flow/metal_eco.tcl
	@rm -rf $(ECO_CASES)/missing
	@mkdir -p $(ECO_CASES)
	@$(call stage_refuses,missing,$(ECO_TEST_BASE)/final.odb,$(ECO_MISSING_EDIT),missing)

# a valid edit made on the base, then again on its own result, where its
# spares are taken
test-eco-taken: $(ECO_TEST_BASE)/final.odb $(ECO_VALID_EDIT) flow/metal_eco.tcl
	@rm -rf $(ECO_CASES)/valid $(ECO_CASES)/taken
	@mkdir -p $(ECO_CASES)
	@$(call metal_eco_case,valid,$(ECO_TEST_BASE)/final.odb,$(ECO_VALID_EDIT)) \
	  || { echo "valid: the edit of $(ECO_VALID_EDIT) failed; end of $(ECO_CASES)/valid.log:"; tail -n 5 $(ECO_CASES)/valid.log; exit 1; }
	@echo "valid: made on $(ECO_TEST_BASE)/final.odb, $$(grep -m1 -o 'metal-only edit: .*' $(ECO_CASES)/valid.log)"
	@$(call stage_refuses,taken,$(ECO_TAKEN_DB),$(ECO_VALID_EDIT),taken)

# the mask list fails where a base layer differs: one shape added on
# MASK_TEST_LAYER (active) to a copy of the base
MASK_TEST_LAYER ?= 11/0

test-mask-diff: $(ECO_TEST_BASE)/final.gds scripts/mask_diff.py
	@mkdir -p $(ECO_CASES)
	@python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layer = layout.layer(int(sys.argv[3]), int(sys.argv[4])); \
	  layout.top_cell().shapes(layer).insert(db.Box(100000, 100000, 100270, 100540)); layout.write(sys.argv[2])' \
	  $(ECO_TEST_BASE)/final.gds $(ECO_CASES)/base_changed.gds $(subst /, ,$(MASK_TEST_LAYER))
	@if python3 scripts/mask_diff.py $(ECO_TEST_BASE)/final.gds $(ECO_CASES)/base_changed.gds --threads $(THREADS) \
	    --report $(ECO_CASES)/base_changed.txt > $(ECO_CASES)/base_changed.log 2>&1; then \
	  echo "changed base layer: the list passed a changed base, and shows"; sed 1d $(ECO_CASES)/base_changed.txt; exit 1; \
	fi
	@grep -qx "base layers differ: $(MASK_TEST_LAYER)" $(ECO_CASES)/base_changed.log \
	  || { echo "changed base layer: the list failed, but not on $(MASK_TEST_LAYER) alone; end of $(ECO_CASES)/base_changed.log:"; \
	    tail -n 5 $(ECO_CASES)/base_changed.log; exit 1; }
	@echo "changed base layer: passed, the list rejected the base with $$(tail -n 1 $(ECO_CASES)/base_changed.log)"

# the three, every one run; the target fails if any of them fails
eco_stage_tests = test-eco-missing test-eco-taken test-mask-diff

test-eco-stages:
	@failed=""; \
	for test in $(eco_stage_tests); do \
	  $(MAKE) --no-print-directory -f Makefile $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO stage tests failed:$$failed"; exit 1; fi; \
	echo "ECO stage tests passed: $(eco_stage_tests)"

# the edited netlist proved equal to the patched RTL, each spare flop named
# as the register it carries
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v scripts/carried_names.py
	python3 scripts/carried_names.py $(ECO_EDIT) $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v $(ECO_BUILD)/final_carried.v
	$(MAKE) -f tools/equivalence.mk equivalence EQUIVALENCE_BUILD=$(ECO_BUILD)/equivalence \
	  EQUIVALENCE_NETLIST=$(ECO_BUILD)/final_carried.v EQUIVALENCE_STAGES=$(ECO_BUILD)/synth_stages \
	  EQUIVALENCE_RTL="$(ECO_RTL_FILES)"

# the documents' picture of the ECO: its cells highlighted in the area around
# them; highlighting needs the open tool's window, drawn off screen
ECO_IMAGE = doc/images/vgc_eco_$(ECO).png

.PHONY: eco-image
eco-image: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_BUILD)/final.def flow/picture_change.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(call run_stage,eco_image,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
	  PICTURE_MARGIN=3 PICTURE_CELLS=$(ECO_BUILD)/reports/eco_cells.txt \
	  openroad -gui -no_init -no_splash flow/picture_change.tcl)
$(ECO_IMAGE): LOGS = $(ECO_BUILD)/logs

clean:
	rm -rf $(BUILD)
