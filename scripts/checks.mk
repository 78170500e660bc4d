# floorplan and scan targets on the flow's placed layout
FLOORPLAN ?= vgc
FLOORPLAN_DEF ?= build/$(FLOORPLAN)/global_place.def
CHECKS_LOGS ?= build/checks/floorplan

.PHONY: check-floorplan test-check-floorplan
check-floorplan:
	FLOORPLAN=$(FLOORPLAN) FLOORPLAN_DEF=$(FLOORPLAN_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# each case breaks one rule, and the check of the floorplan named last must
# fail on that rule and on no other that the case holds; a case with no DEF
# in tests/cases is made in the logs folder
floorplan_cases = \
  floorplan_mirrored_strip:strip_orientation:pin_sides:vgc \
  floorplan_pin_side:pin_sides:strip_orientation:vgc \
  floorplan_compact_full:utilization:outline:vgc_compact \
  floorplan_4k_pin_front:pins_clear:pin_sides:vgc_4k \
  floorplan_4k_floating_bank:band_span:band_orientation:vgc_4k \
  floorplan_4k_row_cache_inboard:edge_memories:band_span:vgc_4k \
  floorplan_4k_turned_bank:band_orientation:band_span:vgc_4k

# the derivative's core of 245.808 x 170.910 um holds 42,011 um2, and its
# memories take 16,501.2 um2, so the top of its band (64%) leaves 10,386 um2
# for cells. The release 3.0 layout's 9,188 um2 of cells grown by a fifth is
# about 20,000 of the largest inverter (0.554 um2), 11,081 um2, or 65.7%.
compact_full_master = CKINVDCx20_ASAP7_75t_L
compact_full_cells = 20000

$(CHECKS_LOGS)/floorplan_compact_full.def: tests/cases/floorplan_compact_memories.def scripts/checks.mk
	mkdir -p $(CHECKS_LOGS)
	awk -v count=$(compact_full_cells) -v master=$(compact_full_master) ' \
	  /^COMPONENTS/ { print "COMPONENTS", $$2 + count, ";"; next } \
	  /^END COMPONENTS/ { for (cell = 0; cell < count; cell++) print "    - filler_" cell, master, ";" } \
	  { print }' $< > $@

test-check-floorplan: $(CHECKS_LOGS)/floorplan_compact_full.def
	mkdir -p $(CHECKS_LOGS)
	for entry in $(floorplan_cases); do \
	  set -- $$(echo $$entry | tr : ' '); case=$$1; broken=$$2; kept=$$3; floorplan=$$4; \
	  def=tests/cases/$$case.def; [ -f $$def ] || def=$(CHECKS_LOGS)/$$case.def; \
	  log=$(CHECKS_LOGS)/$$case.log; \
	  if FLOORPLAN=$$floorplan FLOORPLAN_PENDING=/dev/null FLOORPLAN_DEF=$$def openroad -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a broken floorplan"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$broken:" $$log || { echo "$$case: no FAIL line for $$broken"; exit 1; }; \
	  grep -q "^PASS $$kept:" $$log || { echo "$$case: no PASS line for $$kept"; exit 1; }; \
	  echo "$$case: fails on $$broken as expected"; \
	done
