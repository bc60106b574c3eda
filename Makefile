# Sorgue-IQE build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lib/flow.mk
include $(wildcard flow/*/rules.mk)
include eco/rev2/rules.mk
ifeq ($(GRADE)$(DERIVATIVE),)
include eco/rev2/checks.mk
include eco/rev2/equiv.mk
endif
include flow/grade160.mk
include flow/rect.mk
include flow/checks/rect.mk

.PHONY: help
help:
	@echo "channel: synth-channel floorplan-channel place-channel cts-channel route-channel report-channel"
	@echo "         gds-channel views-channel handoff-channel picture-channel"
	@echo "         check-floorplan-channel equiv-channel ci-channel (MULTIPLIERS=2 for the other count)"
	@echo "top:     synth-top floorplan-top place-top picture-top congestion-top check-taps-top"
	@echo "rev2:    patch-rev2 synth-rev2 terms-rev2 edit-rev2 route-rev2 eco-rev2 gds-rev2 views-rev2 layout-rev2"
	@echo "         signoff-rev2 handoff-rev2 equiv-rev2 own-checks-rev2"
	@echo "160 MHz: layout-channel-160 layout-top-160 signoff-channel-160 signoff-top-160 own-checks-160 handoff-160"
	@echo "         check-release-channels check-release-1.4 check-release-1.5 ci-160 (or any level's target with GRADE=160)"
	@echo "rect:    layout-rect signoff-rect own-checks-rect handoff-rect ci-rect budgets-rect"
	@echo "         check-floorplan-rect check-floorplan-rect-final check-floorplan-rect-changed"
	@echo "         (or any top-level target with DERIVATIVE=rect)"
	@echo "checks:  ci"

# Continuous integration
# The steps run in four lanes side by side, within the machine's 15 cores: the whole design's function alone, the
# layout steps, the RTL checks, and the steps that need revision 2's patched copies and the released top level's
# final DEF, which wait for the lane that builds them. A step runs even when an earlier one failed, and the last line
# counts the steps; a failed step fails the whole run.
CI_LANES := "6:ci-function" \
  "4:ci-prepare ci-channel equiv-channel ci-early-channel ci-early-top check-floorplan-channel check-scan-channel \
  check-floorplan-top ci-rect" \
  "2:check-reset-x test-own-checks equiv-seq check-gate-miter" \
  "3:@ci-prepare ci-rev2 equiv-rev2 ci-160"
CI_JOBS ?= 8

.PHONY: ci ci-prepare ci-function ci-rev2 ci-early-channel ci-early-top
ci:
	scripts/ci_lanes.sh $(CI_LANES)

# The lanes' shared inputs: revision 2's patched copies, the partition's views, and the released top level's final
# DEF, from which the 160 MHz grade's floorplan reads its ports
ci-prepare: $(REV2_SOURCE)/applied
	$(MAKE) --no-print-directory views-channel $(TOP_BUILD)/eco/eco.def

# Testbench, design, mutants and coverage of the whole design
ci-function:
	signoff run signoff/sorgue_iqe.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j $(CI_JOBS)

# Revision 2's patches, design and testbench; its mutants and coverage run in the sign-off
ci-rev2: $(REV2_SOURCE)/applied
	signoff run signoff/sorgue_iqe_rev2.toml --only lock,design,bench --out build/ci/rev2 -j $(CI_JOBS)

# Constraints of each level against its limits
ci-early-channel: $(CHANNEL_BUILD)/global/global.def
	signoff run signoff/iqe_channel.toml --early $< --out build/ci/early_channel -j $(CI_JOBS)

# The top level's placed DEF, since its chains, which some exceptions time, are stitched at placement
ci-early-top: $(TOP_BUILD)/place/place.odb
	signoff run signoff/sorgue_iqe.toml --early $(TOP_BUILD)/place/place.def --out build/ci/early_top -j $(CI_JOBS)

# Sign-off from a clean checkout
# Each level is rebuilt to its final database, ECO included, then each level's sign-off runs and records its
# figures, and then every own check runs on the final layout. The steps run in two lanes side by side, each with
# THREADS threads and sign-off jobs: the 137.5 MHz grade's channel, L and revision 2 with their own checks and then
# the rectangle, and, once revision 2's patched copies, the partition's views and the L's final DEF stand, the
# 160 MHz grade. Each step runs even when an earlier one failed, and prints one line with its time into
# build/signoff_steps/steps.txt; the last line counts them, and any failed step fails the whole run.
SIGNOFF_JOBS ?= 8
# A top level's sign-off records the machine's load while it runs. Alone it waits until its cores are free, since
# other work beside the sign-off's jobs would crowd it; in the two lanes of make signoff it starts at once, beside
# the other lane, whose sign-offs and layouts take the rest of the machine.
SIGNOFF_LOAD = scripts/machine_load.sh build/signoff_load/$(1).txt $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOG := build/signoff_steps
SIGNOFF_LANES := "$(THREADS):layout-channel layout-top layout-rev2 signoff-channel signoff-top signoff-rev2 \
  flat-timing-top check-reset-x check-scan-channel-final check-scan-top-final check-scan-flat-final \
  check-current-channel check-current-top check-taps-current-top check-tm2-top-final check-floorplan-channel-final \
  check-floorplan-top-final check-abstract-channel-final equiv-seq check-gate-miter equiv-rev2 power-activity \
  clock-spread own-checks-rev2 layout-rect signoff-rect own-checks-rect" \
  "$(THREADS):@layout-rev2 layout-channel-160 layout-top-160 signoff-channel-160 signoff-top-160 own-checks-160 \
  @layout-channel check-release-channels"

.PHONY: signoff handoff layout-channel layout-top signoff-channel signoff-top
signoff:
	LOAD_WAIT=0 LANES_LOGS=$(SIGNOFF_LOG) LANES_NAME=signoff LANES_JOBS=SIGNOFF_JOBS scripts/ci_lanes.sh \
	  $(SIGNOFF_LANES)

# Both levels to their final databases: the channel with its stream and views, the top level with its stream
layout-channel:
	$(MAKE) --no-print-directory eco-channel gds-channel views-channel picture-channel

layout-top:
	$(MAKE) --no-print-directory eco-top gds-top views-top picture-top

# Each level's sign-off, with its figures written to runs/signoff.csv
signoff-channel:
	signoff run signoff/iqe_channel.toml $(SIGNOFF_FLAGS) --out build/signoff/iqe_channel -j $(SIGNOFF_JOBS)

signoff-top:
	$(call SIGNOFF_LOAD,sorgue_iqe) signoff run signoff/sorgue_iqe.toml $(SIGNOFF_FLAGS) --out build/signoff/sorgue_iqe \
	  -j $(SIGNOFF_JOBS)

# Hand-off views of both levels, both grades and the rectangle, the files that the sign-off ran on
handoff: handoff-channel handoff-top handoff-rev2 handoff-160 handoff-rect
