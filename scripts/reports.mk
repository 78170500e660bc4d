# reports that the specification asks for as deliverables

include tools/reports.mk

REPORTS_BUILD ?= build/vgc/reports
run_check = scripts/run_check.sh

.PHONY: report-regfile test-report-regfile

# register file area and its read and bypass slack, one corner a session; the
# flow extracts the routed database once, so each corner reads that extraction
REGFILE_DEF ?= build/vgc/final.def
REGFILE_SPEF_SS ?= $(basename $(REGFILE_DEF)).spef
REGFILE_SPEF_FF ?= $(basename $(REGFILE_DEF)).spef
REGFILE_SDC ?= constraints/vgc_func.sdc
# the register file within the design; the layout's own prefix goes before it
REGFILE_PREFIX ?= u_estimator.u_regfile
REGFILE_CORNERS = SS FF
REGFILE_REPORT ?= $(REPORTS_BUILD)/regfile.txt
REGFILE_BUILD ?= build/regfile

# regfile_run(corner, def, spef, prefix, log, reject)
regfile_run = $(run_check) $(6) regfile_$(1) $(5) 900 \
  env REGFILE_DEF=$(2) REGFILE_SPEF=$(3) SDC_FILE=$(REGFILE_SDC) REGFILE_CORNER=$(1) REGFILE_PREFIX=$(4) \
  $(report_router) scripts/report_regfile.tcl

report-regfile:
	@mkdir -p $(REGFILE_BUILD) $(dir $(REGFILE_REPORT))
	@rm -f $(REGFILE_REPORT)
	@status=0; \
	for corner in $(REGFILE_CORNERS); do \
	  case $$corner in SS) spef=$(REGFILE_SPEF_SS) ;; FF) spef=$(REGFILE_SPEF_FF) ;; esac; \
	  $(call regfile_run,$$corner,$(REGFILE_DEF),$$spef,$(REGFILE_PREFIX),$(REGFILE_BUILD)/$$corner.log) || status=1; \
	  sed -n '/^corner /,/^\(PASS\|FAIL\) /p' $(REGFILE_BUILD)/$$corner.log >> $(REGFILE_REPORT); \
	  grep -q "^PASS regfile_$$corner:" $(REGFILE_REPORT) || status=1; \
	done; \
	cat $(REGFILE_REPORT); \
	exit $$status

# a prefix that names no instance, and a corner whose extraction is missing,
# must each fail
test-report-regfile:
	$(call regfile_run,SS,$(REGFILE_DEF),$(REGFILE_SPEF_SS),u_estimator.u_regfiles,$(REGFILE_BUILD)/case_prefix.log,\
	  --reject "FAIL regfile_SS: no instance of .* has a name beginning with '[a-z_.]*u_estimator.u_regfiles.'")
	$(call regfile_run,FF,$(REGFILE_DEF),$(REGFILE_BUILD)/missing.spef,$(REGFILE_PREFIX),$(REGFILE_BUILD)/case_spef.log,\
	  --reject 'FAIL regfile_FF: no file .*/missing.spef')

.PHONY: report-memory-clocks

# memory clock gates, one corner a session: the enable's slack, hold into each
# memory, and the arrival and slew at each memory clock pin against the
# registers that talk to the memory; on a placed database with estimated
# wires, or on a routed one with its extraction
MEMORY_CLOCK_DB ?= build/vgc/cts.odb
MEMORY_CLOCK_PARASITICS ?= placement
MEMORY_CLOCK_REPORTS ?= $(dir $(MEMORY_CLOCK_DB))reports
MEMORY_CLOCK_CORNERS = slow typical fast

report-memory-clocks:
	@mkdir -p $(MEMORY_CLOCK_REPORTS)
	@for corner in $(MEMORY_CLOCK_CORNERS); do \
	  report=$(MEMORY_CLOCK_REPORTS)/memory_clocks_$$corner.txt; \
	  env MEMORY_CLOCK_DB=$(MEMORY_CLOCK_DB) MEMORY_CLOCK_PARASITICS=$(MEMORY_CLOCK_PARASITICS) \
	    MEMORY_CLOCK_CORNER=$$corner MEMORY_CLOCK_REPORT=$$report SDC_FILE=$(REGFILE_SDC) \
	    $(report_router) flow/memory_clocks.tcl > $$report.log 2>&1 \
	    || { tail -20 $$report.log; echo "memory clock report failed at the $$corner corner"; exit 1; }; \
	  cat $$report; \
	done
