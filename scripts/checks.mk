# floorplan and scan targets on the flow's placed layout
FLOORPLAN_DEF ?= build/vgc/global_place.def
CHECKS_LOGS ?= build/checks/floorplan

.PHONY: check-floorplan test-check-floorplan
check-floorplan:
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# each case breaks one rule, and the check must fail on that rule and on no
# other that the case holds
floorplan_cases = \
  floorplan_mirrored_strip:strip_orientation:pin_sides \
  floorplan_pin_side:pin_sides:strip_orientation

test-check-floorplan:
	mkdir -p $(CHECKS_LOGS)
	for entry in $(floorplan_cases); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; broken=$${rest%%:*}; kept=$${rest#*:}; \
	  log=$(CHECKS_LOGS)/$$case.log; \
	  if FLOORPLAN_PENDING=/dev/null FLOORPLAN_DEF=tests/cases/$$case.def openroad -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a broken floorplan"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$broken:" $$log || { echo "$$case: no FAIL line for $$broken"; exit 1; }; \
	  grep -q "^PASS $$kept:" $$log || { echo "$$case: no PASS line for $$kept"; exit 1; }; \
	  echo "$$case: fails on $$broken as expected"; \
	done
