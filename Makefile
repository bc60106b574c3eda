# Sorgue-IQE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lib/flow.mk
include $(wildcard flow/*/rules.mk)

.PHONY: help
help:
	@echo "channel: synth-channel floorplan-channel place-channel cts-channel route-channel report-channel"
	@echo "         gds-channel views-channel handoff-channel picture-channel"
	@echo "         check-floorplan-channel equiv-channel ci-channel (MULTIPLIERS=2 for the other count)"
	@echo "top:     synth-top floorplan-top place-top picture-top congestion-top check-taps-top"
	@echo "checks:  ci"

# Continuous integration
# Each step runs even when an earlier one failed, and the last line counts
# them. A step that fails makes the whole run fail.
CI_STEPS := ci-function ci-channel equiv-channel ci-early-channel ci-early-top check-floorplan-channel \
  check-scan-channel check-reset-x test-own-checks check-floorplan-top

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Testbench, design, mutants and coverage of the whole design
ci-function:
	signoff run signoff/sorgue_iqe.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 8

# Constraints of each level against its limits
ci-early-channel: $(CHANNEL_BUILD)/global/global.def
	signoff run signoff/iqe_channel.toml --early $< --out build/ci/early_channel -j 4

# The top level's placed DEF, since its chains, which some exceptions time, are stitched at placement
ci-early-top: $(TOP_BUILD)/place/place.odb
	signoff run signoff/sorgue_iqe.toml --early $(TOP_BUILD)/place/place.def --out build/ci/early_top -j 4
