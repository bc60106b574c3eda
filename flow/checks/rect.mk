# Own checks of the rectangle derivative

# Floorplan of the rectangle, on its placed DEF or, for the final targets, on its DEF after the ECO
# Every target reads the layout as the rectangle's rules left it and builds nothing, since building the placement
# first rebuilds the partition's views. Run place-rect or layout-rect before.
RECT_FLOORPLAN_DEF ?= $(RECT_TOP)/place/place.def
RECT_FINAL_DEF ?= $(RECT_TOP)/eco/eco.def
RECT_CHAINS ?= $(RECT_TOP)/global/chains.txt
RECT_SOURCES := flow/sorgue_iqe_rect/power_sources.toml
CHECK_FLOORPLAN_RECT = tclsh scripts/check_floorplan_rect.tcl $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) \
  --setup flow/sorgue_iqe_rect/setup.tcl --floorplan flow/sorgue_iqe_rect/floorplan.tcl \
  --pdn flow/sorgue_iqe_rect/pdn.tcl --place flow/sorgue_iqe_rect/place.tcl --scan flow/sorgue_iqe_rect/scan.tcl \
  --sources $(RECT_SOURCES) --limits signoff/sorgue_iqe_rect.limits.toml --chains $(RECT_CHAINS)

# Each change of the final layout and the item that must fail on it
RECT_FLOORPLAN_CHANGES := pin-top:pins pin-bottom:pins tap-along:taps tap-right:taps orientation:partitions \
  outline:outline memory:memories registers:registers utilization:utilization layers:layers scan:scan

.PHONY: check-floorplan-rect check-floorplan-rect-final check-floorplan-rect-changed

check-floorplan-rect:
	$(call need_files,$(RECT_FLOORPLAN_DEF) $(RECT_CHAINS) $(RECT_SOURCES))
	$(CHECK_FLOORPLAN_RECT) --def $(RECT_FLOORPLAN_DEF) $(FLOORPLAN_RECT_OPTIONS)

check-floorplan-rect-final:
	$(call need_files,$(RECT_FINAL_DEF) $(RECT_CHAINS) $(RECT_SOURCES))
	$(CHECK_FLOORPLAN_RECT) --def $(RECT_FINAL_DEF) --layout final $(FLOORPLAN_RECT_OPTIONS)

# Run the check on each change, which must fail on its own item, and list each result
check-floorplan-rect-changed:
	$(call need_files,$(RECT_FINAL_DEF) $(RECT_CHAINS) $(RECT_SOURCES))
	@mkdir -p $(RECT_CHECKS); record=$(RECT_CHECKS)/floorplan_changed.txt; : > $$record; missed=0; \
	for pair in $(RECT_FLOORPLAN_CHANGES); do \
	  change=$${pair%%:*}; item=$${pair#*:}; log=$(RECT_CHECKS)/floorplan_$$change.log; \
	  echo "floorplan-rect: changing $$change"; \
	  $(CHECK_FLOORPLAN_RECT) --def $(RECT_FINAL_DEF) --layout final --perturb $$change > $$log; status=$$?; \
	  faults=$$(grep -E "^$$item +FAIL " $$log | grep -o -E "[0-9]+ faults?: .*" | cut -c1-150); \
	  if [ $$status -eq 1 ] && grep -q -x "FLOORPLAN-RECT FAIL" $$log && [ -n "$$faults" ]; then \
	    echo "$$change: $$item failed, as it must, $$faults" | tee -a $$record; \
	  else \
	    missed=$$((missed + 1)); tail -12 $$log; \
	    echo "$$change: MISSED (exit $$status, $$item not failed)" | tee -a $$record; \
	  fi; \
	done; \
	echo "floorplan-rect: $$(grep -c 'as it must' $$record) of $(words $(RECT_FLOORPLAN_CHANGES)) changes failed, as they must" \
	  | tee -a $$record; \
	[ $$missed -eq 0 ]
