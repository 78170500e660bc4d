# the project's own checks of targets and test structure that sign-off does not
# measure, each with a bad input that it must reject

include tools/checks.mk

CHECKS_BUILD ?= build/checks
run_check = scripts/run_check.sh

.PHONY: check-vt test-check-vt test-design-checks

test-design-checks: test-check-vt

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
