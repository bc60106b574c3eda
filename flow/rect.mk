# The rectangle derivative of the top level

# Every rule of the derivative runs in a make call of its own with DERIVATIVE=rect, which points the top level's
# names, constraints, flow settings and build folders at the rectangle's. It builds revision 2's patched copies on the
# released partition.
RECT_MAKE := $(MAKE) --no-print-directory DERIVATIVE=rect
RECT_OWN_GOALS := $(filter signoff ci handoff %-rect check-release-1.4 check-release-1.5 check-release-channels,$(MAKECMDGOALS))
ifdef DERIVATIVE
ifneq ($(RECT_OWN_GOALS),)
$(error $(RECT_OWN_GOALS) must run without DERIVATIVE, which the rules set themselves where a level needs it)
endif
endif
RECT_TOP := build/sorgue_iqe_rect
RECT_CHECKS := $(RECT_TOP)/own_checks
RECT_SIGNOFF := build/signoff/sorgue_iqe_rect

.PHONY: layout-rect place-rect budgets-rect signoff-rect handoff-rect ci-rect

# The rectangle to its final database, stream, views and pictures, on the released partition's views and stream
layout-rect: $(REV2_SOURCE)/applied
	$(MAKE) --no-print-directory views-channel gds-channel
	$(RECT_MAKE) layout-top

# The rectangle to placement, for the trial and for CI
place-rect: $(REV2_SOURCE)/applied
	$(MAKE) --no-print-directory views-channel
	$(RECT_MAKE) place-top

# Partition inputs against the rectangle's wires on the placed layout, beside the L's
budgets-rect: $(REV2_SOURCE)/applied
	$(MAKE) --no-print-directory budgets-top
	$(RECT_MAKE) budgets-top
	$(CHECKS_PYTHON) scripts/compare_budgets.py --released build/sorgue_iqe/place/partition_budgets.txt \
	  --derivative $(RECT_TOP)/place/partition_budgets.txt

# Sign-off, with its figures written to runs/signoff.csv
# The partition's own sign-off must have passed first: the rectangle's LVS takes the partition as clean from it, and
# its power and drop take the partition's currents from it.
RECT_PARTITION_REPORT := build/signoff/iqe_channel/report.json

signoff-rect: $(REV2_SOURCE)/applied
	$(call need_files,$(RECT_PARTITION_REPORT))
	@grep -q '"verdict": "PASS"' $(RECT_PARTITION_REPORT) || { echo "signoff-rect: the partition's sign-off did not pass"; exit 1; }
	$(call SIGNOFF_LOAD,sorgue_iqe_rect) signoff run signoff/sorgue_iqe_rect.toml $(SIGNOFF_FLAGS) --out $(RECT_SIGNOFF) \
	  -j $(SIGNOFF_JOBS)

# Hand-off views beside the released ones
handoff-rect:
	$(RECT_MAKE) handoff-top TOP_HANDOFF=build/handoff/sorgue_iqe_rect

# Lock, design and testbench, and the early sign-off and floorplan check on the placed DEF
# Its exceptions between the clocks time the scan chains, which are stitched at placement, so the early sign-off
# reads the placed DEF, as the released top level's does.
ci-rect: $(REV2_SOURCE)/applied
	signoff run signoff/sorgue_iqe_rect.toml --only lock,design,bench --out build/ci/rect -j $(CI_JOBS)
	$(MAKE) --no-print-directory place-rect
	signoff run signoff/sorgue_iqe_rect.toml --early $(RECT_TOP)/place/place.def --out build/ci/early_rect -j $(CI_JOBS)
	$(MAKE) --no-print-directory check-floorplan-rect

# Own checks of the rectangle
# Each is the released top level's own rule, run with DERIVATIVE=rect on the rectangle's final files and its
# sign-off's currents, writing into the rectangle's folders.
RECT_FINAL := FINAL_OUT=$(RECT_CHECKS)
RECT_CURRENT := CURRENT_TOP_DEF=$(RECT_TOP)/eco/eco.def CURRENT_TOP_IR=$(RECT_SIGNOFF)/ir

.PHONY: flat-timing-rect check-reset-x-rect check-scan-top-rect check-scan-flat-rect check-taps-rect check-tm2-rect \
  check-current-rect check-taps-current-rect clock-spread-rect aims-rect own-checks-rect

flat-timing-rect:
	$(RECT_MAKE) -k flat-timing-top

# Four-state reset on revision 2's patched copies, at the released core period
check-reset-x-rect: $(REV2_SOURCE)/applied
	@RESET_X_LISTS=$(REV2_LISTS) RESET_X_OUT=$(RECT_CHECKS)/reset_x $(MAKE) --no-print-directory check-reset-x

check-scan-top-rect:
	$(RECT_MAKE) check-scan-top-final $(RECT_FINAL)

check-scan-flat-rect:
	$(RECT_MAKE) check-scan-flat-final $(RECT_FINAL)

# The supply taps that the floorplan wrote against the committed list that the sign-off reads
check-taps-rect:
	$(call need_files,$(RECT_TOP)/floorplan/power_sources.toml)
	diff flow/sorgue_iqe_rect/power_sources.toml $(RECT_TOP)/floorplan/power_sources.toml

check-tm2-rect:
	$(RECT_MAKE) check-tm2-top-final

check-current-rect:
	$(RECT_MAKE) check-current-top $(RECT_CURRENT)

check-taps-current-rect:
	$(RECT_MAKE) check-taps-current-top $(RECT_CURRENT) TAPS_CURRENT_OUT=$(RECT_CHECKS)/tap_currents.txt

# Register spread and port registers at three corners, and the aim of 0.20 ns at the slow corner, which fails above it
clock-spread-rect:
	$(RECT_MAKE) -k clock-spread CLOCK_SPREAD=$(RECT_TOP)/clock_spread

# The release's aims beside the bars: route-stage overflow, top-level hold cells and wire length
# They are reported and do not fail the run; a missing figure does.
RECT_AIMS := --overflow-aim 1402 --hold-aim 572 --wire-aim-um 2378000

aims-rect:
	$(call need_files,$(RECT_TOP)/route/route.log $(RECT_TOP)/eco/eco.log $(RECT_SIGNOFF)/report.json)
	$(CHECKS_PYTHON) scripts/release_aims.py --route-log $(RECT_TOP)/route/route.log --eco-log $(RECT_TOP)/eco/eco.log \
	  --report $(RECT_SIGNOFF)/report.json $(RECT_AIMS)

# Every own check of the rectangle, each in a make call of its own, going on after a failure
OWN_CHECKS_RECT := flat-timing-rect check-reset-x-rect check-scan-top-rect check-scan-flat-rect \
  check-floorplan-rect-final check-floorplan-rect-changed check-taps-rect check-tm2-rect check-current-rect \
  check-taps-current-rect clock-spread-rect aims-rect

own-checks-rect:
	@mkdir -p $(RECT_CHECKS); passed=0; failed=0; : > $(RECT_CHECKS)/summary.txt; \
	for check in $(OWN_CHECKS_RECT); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(RECT_CHECKS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -3 $(RECT_CHECKS)/$$check.log; \
	  fi; \
	  line="own-check: $$check $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$line"; echo "$$line" >> $(RECT_CHECKS)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(RECT_CHECKS)/summary.txt; \
	[ $$failed -eq 0 ]
