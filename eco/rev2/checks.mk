# Own checks of revision 2

# Each check is revision 1's own rule, run in a make call of its own on revision 2's final files and writing into
# revision 2's folders, since both revisions are checked in one sign-off. The scan checks and the floorplan read
# revision 1's chain report, which holds because the metal-only change keeps every scan flop in its chain.
REV2_FINAL := $(REV2_BUILD)/eco
REV2_NETLIST := $(REV2_FINAL)/sorgue_iqe.v
REV2_DEF := $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/sorgue_iqe_rev2.toml)
REV2_IR := build/signoff/sorgue_iqe_rev2/ir
REV2_CHECKS := $(REV2_BUILD)/own_checks
REV2_FLAT := $(REV2_BUILD)/flat
REV2_SPREAD := $(REV2_BUILD)/clock_spread
REV2_SPREAD_REPORTS = $(foreach corner,$(CLOCK_SPREAD_CORNERS),$(REV2_SPREAD)/sorgue_iqe/spread_$(corner).txt)
REV2_SPEFS = $(foreach corner,slow typ fast,$(REV2_FINAL)/sorgue_iqe_$(corner).spef)

.PHONY: flat-timing-rev2 check-reset-x-rev2 check-scan-top-rev2 check-scan-flat-rev2 check-floorplan-rev2 \
  check-tm2-rev2 check-current-rev2 check-taps-current-rev2 clock-spread-rev2 compare-spread-rev2 own-checks-rev2

# Flat timing at three corners in both modes, with the reset comparison
flat-timing-rev2:
	$(call need_files,$(REV2_FINAL)/eco.odb $(REV2_NETLIST) $(REV2_SPEFS))
	@$(MAKE) --no-print-directory flat-timing-top TOP_FINAL=$(REV2_FINAL) TOP_FLAT=$(REV2_FLAT)

# Four-state reset on the patched copies of the RTL
check-reset-x-rev2: $(REV2_SOURCE)/applied
	@RESET_X_LISTS=$(REV2_LISTS) RESET_X_OUT=$(REV2_CHECKS)/reset_x $(MAKE) --no-print-directory check-reset-x

# Scan shift on the final netlist
check-scan-top-rev2:
	@$(MAKE) --no-print-directory check-scan-top-final FINAL_TOP_NETLIST=$(REV2_NETLIST) FINAL_OUT=$(REV2_CHECKS)

check-scan-flat-rev2:
	@$(MAKE) --no-print-directory check-scan-flat-final FINAL_TOP_NETLIST=$(REV2_NETLIST) FINAL_OUT=$(REV2_CHECKS)

# Floorplan and TopMetal2 spacing on the final DEF
check-floorplan-rev2:
	@$(MAKE) --no-print-directory check-floorplan-top-final FINAL_TOP_DEF=$(REV2_FINAL)/eco.def

check-tm2-rev2:
	@$(MAKE) --no-print-directory check-tm2-top-final FINAL_TOP_DEF=$(REV2_FINAL)/eco.def

# Supply currents of revision 2's sign-off, on the DEF that it judged
check-current-rev2:
	@$(MAKE) --no-print-directory check-current-top CURRENT_TOP_DEF=$(REV2_DEF) CURRENT_TOP_IR=$(REV2_IR)

check-taps-current-rev2:
	@$(MAKE) --no-print-directory check-taps-current-top CURRENT_TOP_DEF=$(REV2_DEF) CURRENT_TOP_IR=$(REV2_IR) \
	  TAPS_CURRENT_OUT=$(REV2_CHECKS)/tap_currents.txt

# Clock arrival at three corners, with the top level's aim at the slow corner
clock-spread-rev2:
	$(call need_files,$(REV2_FINAL)/eco.odb $(REV2_SPEFS))
	@$(MAKE) --no-print-directory $(REV2_SPREAD_REPORTS) TOP_FINAL=$(REV2_FINAL) CLOCK_SPREAD=$(REV2_SPREAD)
	@grep -h -E "registers|port registers" $(REV2_SPREAD_REPORTS)

# Register spread at the slow corner against revision 1's
# The metal-only change keeps the clock tree's cells and places, so core_clk's spread must stay within 5 ps of
# revision 1's. Both reports are read as they stand, and neither is built here.
compare-spread-rev2:
	$(CHECKS_PYTHON) scripts/compare_spread.py --reference $(CLOCK_SPREAD)/sorgue_iqe/spread_slow.txt \
	  --revision $(REV2_SPREAD)/sorgue_iqe/spread_slow.txt --clock core_clk --corner slow --limit-ps 5

# Every check of revision 2, each in a make call of its own, going on after a failure
OWN_CHECKS_REV2 := flat-timing-rev2 check-reset-x-rev2 check-scan-top-rev2 check-scan-flat-rev2 check-floorplan-rev2 \
  check-tm2-rev2 check-current-rev2 check-taps-current-rev2 clock-spread-rev2 compare-spread-rev2

own-checks-rev2:
	@mkdir -p $(REV2_CHECKS); passed=0; failed=0; : > $(REV2_CHECKS)/summary.txt; \
	for check in $(OWN_CHECKS_REV2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(REV2_CHECKS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -3 $(REV2_CHECKS)/$$check.log; \
	  fi; \
	  line="own-check: $$check $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$line"; echo "$$line" >> $(REV2_CHECKS)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(REV2_CHECKS)/summary.txt; \
	[ $$failed -eq 0 ]
