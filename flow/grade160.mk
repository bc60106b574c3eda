# The 160 MHz speed grade of both levels

# Every rule of a level runs in a make call of its own with GRADE=160, which points the level's names, constraints,
# flow settings and build folders at the grade's. The top level's sign-off reads revision 2's patched copies.
GRADE_MAKE := $(MAKE) --no-print-directory GRADE=160
GRADE_OWN_GOALS := $(filter signoff ci handoff %-160 check-release-1.4 check-release-1.5 check-release-channels,$(MAKECMDGOALS))
ifdef GRADE
ifneq ($(GRADE_OWN_GOALS),)
$(error $(GRADE_OWN_GOALS) must run without GRADE, which the rules set themselves where a level needs it)
endif
endif
GRADE_CHANNEL := build/iqe_channel_160
GRADE_TOP := build/sorgue_iqe_160
GRADE_CHECKS := $(GRADE_TOP)/own_checks

.PHONY: layout-channel-160 layout-top-160 signoff-channel-160 signoff-top-160 handoff-160 ci-160

# Both levels to their final databases, streams, views and pictures
layout-channel-160:
	$(GRADE_MAKE) layout-channel

layout-top-160: $(REV2_SOURCE)/applied $(TOP_BUILD)/eco/eco.def
	$(GRADE_MAKE) layout-top

# Each level's sign-off, with its figures written to runs/signoff.csv
signoff-channel-160:
	signoff run signoff/iqe_channel_160.toml $(SIGNOFF_FLAGS) --out build/signoff/iqe_channel_160 -j $(SIGNOFF_JOBS)

signoff-top-160: $(REV2_SOURCE)/applied
	$(call SIGNOFF_LOAD,sorgue_iqe_160) signoff run signoff/sorgue_iqe_160.toml $(SIGNOFF_FLAGS) \
	  --out build/signoff/sorgue_iqe_160 -j $(SIGNOFF_JOBS)

# Hand-off views of both levels, beside the released ones
handoff-160:
	$(GRADE_MAKE) handoff-channel handoff-top CHANNEL_HANDOFF=build/handoff/iqe_channel_160 \
	  TOP_HANDOFF=build/handoff/sorgue_iqe_160

# Lock, design and testbench of both levels, and the early sign-off of the channel on its synthesized netlist and of
# the top level on its placed DEF
# The top level's exceptions between the clocks time its scan chains, which are stitched at placement: on the
# synthesized netlist two of them matched no path. Its floorplan reads release 1.3's ports from that release's final
# DEF, which is built first.
ci-160: $(REV2_SOURCE)/applied $(TOP_BUILD)/eco/eco.def
	signoff run signoff/iqe_channel_160.toml --only lock,design,bench --out build/ci/channel_160 -j $(CI_JOBS)
	signoff run signoff/sorgue_iqe_160.toml --only lock,design,bench --out build/ci/top_160 -j $(CI_JOBS)
	$(GRADE_MAKE) synth-channel views-channel place-top
	signoff run signoff/iqe_channel_160.toml --early $(GRADE_CHANNEL)/synth/iqe_channel.v --out build/ci/early_channel_160 -j $(CI_JOBS)
	signoff run signoff/sorgue_iqe_160.toml --early $(GRADE_TOP)/place/place.def --out build/ci/early_top_160 -j $(CI_JOBS)

# Own checks of the grade
# Each is the released levels' own rule, run with GRADE=160 on the grade's final files and its sign-off's currents,
# writing into the grade's folders.
GRADE_FINAL := FINAL_OUT=$(GRADE_CHECKS)
GRADE_CURRENT_TOP := CURRENT_TOP_DEF=$(GRADE_TOP)/eco/eco.def CURRENT_TOP_IR=build/signoff/sorgue_iqe_160/ir
GRADE_CURRENT_CHANNEL := CURRENT_CHANNEL_DEF=$(GRADE_CHANNEL)/eco/eco.def \
  CURRENT_CHANNEL_IR=build/signoff/iqe_channel_160/ir
GRADE_SPREAD := $(GRADE_TOP)/clock_spread

.PHONY: flat-timing-160 check-reset-x-160 check-scan-channel-160 check-scan-top-160 check-scan-flat-160 \
  check-floorplan-channel-160 check-floorplan-top-160 check-tm2-160 check-current-channel-160 check-current-top-160 \
  check-taps-current-160 check-abstract-channel-160 clock-spread-160 check-footprint-160 check-footprint-160-changed \
  own-checks-160

flat-timing-160:
	$(GRADE_MAKE) -k flat-timing-top

# The grade's RTL is revision 2's patched copies, at the grade's core period
check-reset-x-160: $(REV2_SOURCE)/applied
	@RESET_X_LISTS=$(REV2_LISTS) RESET_X_OUT=$(GRADE_CHECKS)/reset_x $(MAKE) --no-print-directory check-reset-x \
	  RESET_X_OPTIONS=+core_period_ns=6.25

check-scan-channel-160:
	$(GRADE_MAKE) check-scan-channel-final $(GRADE_FINAL)

check-scan-top-160:
	$(GRADE_MAKE) check-scan-top-final $(GRADE_FINAL)

check-scan-flat-160:
	$(GRADE_MAKE) check-scan-flat-final $(GRADE_FINAL)

check-floorplan-channel-160:
	$(GRADE_MAKE) check-floorplan-channel-final

check-floorplan-top-160:
	$(GRADE_MAKE) check-floorplan-top-final

check-tm2-160:
	$(GRADE_MAKE) check-tm2-top-final

check-current-channel-160:
	$(GRADE_MAKE) check-current-channel $(GRADE_CURRENT_CHANNEL)

check-current-top-160:
	$(GRADE_MAKE) check-current-top $(GRADE_CURRENT_TOP)

check-taps-current-160:
	$(GRADE_MAKE) check-taps-current-top $(GRADE_CURRENT_TOP) TAPS_CURRENT_OUT=$(GRADE_CHECKS)/tap_currents.txt

check-abstract-channel-160:
	$(GRADE_MAKE) check-abstract-channel-final

# Register spread and port registers at three corners, with each memory clock's lead over its read registers, and
# the aims of 0.20 ns at the top level and 0.15 ns in a channel at the slow corner
clock-spread-160:
	$(GRADE_MAKE) -k clock-spread CLOCK_SPREAD=$(GRADE_SPREAD)

# Outline, ports, pin order, supply taps and partition slots of the grade's top level against revision 1's
# The released top level's final DEF is the reference, so it must be built first. Each deliberate change of the
# grade's layout must fail the check.
FOOTPRINT_REFERENCE := build/sorgue_iqe/eco/eco.def
FOOTPRINT := $(CHECKS_PYTHON) scripts/check_footprint.py --reference $(FOOTPRINT_REFERENCE) \
  --layout $(GRADE_TOP)/eco/eco.def

check-footprint-160:
	$(call need_files,$(FOOTPRINT_REFERENCE) $(GRADE_TOP)/eco/eco.def)
	$(FOOTPRINT)

check-footprint-160-changed:
	$(call need_files,$(FOOTPRINT_REFERENCE) $(GRADE_TOP)/eco/eco.def)
	@for change in port tap order outline slot; do \
	  if $(FOOTPRINT) --perturb $$change > $(GRADE_CHECKS)/footprint_$$change.log; then \
	    cat $(GRADE_CHECKS)/footprint_$$change.log; echo "footprint: a changed $$change passed"; exit 1; \
	  fi; \
	  tail -2 $(GRADE_CHECKS)/footprint_$$change.log; \
	done; \
	echo "footprint: each of the five changes failed, as it must"

# Every own check of the grade, each in a make call of its own, going on after a failure
OWN_CHECKS_160 := flat-timing-160 check-reset-x-160 check-scan-channel-160 check-scan-top-160 check-scan-flat-160 \
  check-floorplan-channel-160 check-floorplan-top-160 check-tm2-160 check-current-channel-160 check-current-top-160 \
  check-taps-current-160 check-abstract-channel-160 clock-spread-160 check-footprint-160 check-footprint-160-changed

own-checks-160:
	@mkdir -p $(GRADE_CHECKS); passed=0; failed=0; : > $(GRADE_CHECKS)/summary.txt; \
	for check in $(OWN_CHECKS_160); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(GRADE_CHECKS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -3 $(GRADE_CHECKS)/$$check.log; \
	  fi; \
	  line="own-check: $$check $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$line"; echo "$$line" >> $(GRADE_CHECKS)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(GRADE_CHECKS)/summary.txt; \
	[ $$failed -eq 0 ]

# Release 1.4's databases against their checksums from run signoff-06
# The own checks' test runs the same script on a scratch copy with one byte changed, which must fail. Since release
# 1.7 changed the top level's RTL, this check and release 1.5's hold at commit f96073b and stay out of make signoff.
RELEASE_14_SUMS := runs/release-1.4.sha256

.PHONY: check-release-1.4
check-release-1.4:
	scripts/release_files.sh $(RELEASE_14_SUMS) .

# Release 1.5's databases against their checksums from a rebuild that matched run signoff-09's final DEFs
RELEASE_15_SUMS := runs/release-1.5.sha256

.PHONY: check-release-1.5
check-release-1.5:
	scripts/release_files.sh $(RELEASE_15_SUMS) .

# Both grades' channel partitions against releases 1.4's and 1.5's checksums, since no change after them touches
# the channel
.PHONY: check-release-channels
check-release-channels:
	@mkdir -p build/release_channels
	grep -h ' build/iqe_channel' $(RELEASE_14_SUMS) $(RELEASE_15_SUMS) > build/release_channels/sums.txt
	scripts/release_files.sh build/release_channels/sums.txt .
