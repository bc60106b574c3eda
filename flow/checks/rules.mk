# Own checks

CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECKS_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Peak power margin and the share of the LEF's current limit that a supply wire or via may reach
CHECKS_POWER_SCALE := 1.25
CHECKS_DENSITY_SHARE := 0.70

# The flow's folders are set by the block rules, which are read after this file, so each
# check builds its inputs in a make call of its own.
.PHONY: check-reset-x check-scan-top check-scan-channel check-scan-flat check-current-top check-current-channel \
  check-taps-current-top check-tm2-top check-floorplan-top check-abstract-channel test-own-checks own-checks-final

# Stop a check whose input is missing, for a target that builds nothing
need_files = @for file in $(1); do \
  [ -e $$file ] || { echo "own-check: no $$file, which is built by the flow or the sign-off, not here"; exit 1; }; \
  done

# Four-state reset of the RTL top level
check-reset-x:
	THREADS=$(THREADS) scripts/reset_x/run.sh $(RESET_X_OPTIONS)

# Scan shift through the chains of each level's netlist of global placement
SCAN_TOP = --netlist $(TOP_BUILD)/global/sorgue_iqe.v --chains $(TOP_BUILD)/global/chains.txt
SCAN_CHANNEL = --channel-netlist $(CHANNEL_BUILD)/global/iqe_channel.v --channel-chains $(CHANNEL_BUILD)/global/chains.txt

check-scan-top:
	@$(MAKE) --no-print-directory $(TOP_BUILD)/global/global.odb
	THREADS=$(THREADS) scripts/scan_shift/run.sh top $(SCAN_TOP) $(SCAN_OPTIONS)

check-scan-channel:
	@$(MAKE) --no-print-directory $(CHANNEL_BUILD)/global/global.odb
	THREADS=$(THREADS) scripts/scan_shift/run.sh channel --netlist $(CHANNEL_BUILD)/global/iqe_channel.v \
	  --chains $(CHANNEL_BUILD)/global/chains.txt $(SCAN_OPTIONS)

check-scan-flat:
	@$(MAKE) --no-print-directory $(TOP_BUILD)/global/global.odb $(CHANNEL_BUILD)/global/global.odb
	THREADS=$(THREADS) scripts/scan_shift/run.sh flat $(SCAN_TOP) $(SCAN_CHANNEL) $(SCAN_OPTIONS)

# Supply current density, on the currents of a whole sign-off run and the layout that it judged
CURRENT_DENSITY = openroad -threads 1 -no_init -python -exit scripts/power/current_density.py \
  --scale $(CHECKS_POWER_SCALE) --limit $(CHECKS_DENSITY_SHARE)
OPENROAD_QUIET = 2>&1 | grep -v -E "^\[INFO|^OpenROAD|^Features|^This program|^Components|^\[WARNING ORD-0039"; \
  exit $${PIPESTATUS[0]}
CURRENT_TOP_IR ?= build/signoff/sorgue_iqe/ir
CURRENT_TOP_DEF ?= $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/sorgue_iqe.toml)

CURRENT_CHANNEL_IR ?= build/signoff/iqe_channel/ir
CURRENT_CHANNEL_DEF ?= $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/iqe_channel.toml)

check-current-top:
	$(call need_files,$(CURRENT_TOP_DEF) $(CURRENT_TOP_IR))
	$(CURRENT_DENSITY) --def $(CURRENT_TOP_DEF) $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) --ir $(CURRENT_TOP_IR) \
	  $(OPENROAD_QUIET)

check-current-channel:
	$(call need_files,$(CURRENT_CHANNEL_DEF) $(CURRENT_CHANNEL_IR))
	$(CURRENT_DENSITY) --def $(CURRENT_CHANNEL_DEF) $(foreach lef,$(iqe_channel_LEFS),--lef $(lef)) \
	  --ir $(CURRENT_CHANNEL_IR) $(OPENROAD_QUIET)

# Current of each supply tap of the top level, on the same run's currents: every bottom tap at least 10 % of its
# rail and no tap over 35 %, the project's own aim for the grid
TAPS_AIM := --bottom-least 0.10 --most 0.35
TAPS_CURRENT_OUT ?= build/own_checks/tap_currents.txt

check-taps-current-top:
	$(call need_files,$(CURRENT_TOP_DEF) $(CURRENT_TOP_IR))
	@mkdir -p $(dir $(TAPS_CURRENT_OUT))
	$(CHECKS_PYTHON) scripts/power/tap_currents.py --def $(CURRENT_TOP_DEF) --ir $(CURRENT_TOP_IR) $(TAPS_AIM) \
	  --out $(TAPS_CURRENT_OUT)

# TopMetal2 spacing of the top level's grid, on its placed DEF or, with TM2_TOP_GDS, on a GDS
TM2_TOP_DEF ?= $(TOP_BUILD)/place/place.def

check-tm2-top:
ifdef TM2_TOP_GDS
	$(CHECKS_PYTHON) scripts/power/tm2_spacing.py --gds $(TM2_TOP_GDS) --top sorgue_iqe
else
	@$(MAKE) --no-print-directory $(TOP_BUILD)/place/place.odb
	$(CHECKS_PYTHON) scripts/power/tm2_spacing.py --def $(TM2_TOP_DEF) $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef))
endif

# Floorplan of the top level on its placed DEF, against the flow's settings and the chain report of its stitch
FLOORPLAN_TOP_DEF ?= $(TOP_BUILD)/place/place.def
FLOORPLAN_TOP_CHAINS ?= $(TOP_BUILD)/global/chains.txt
CHECK_FLOORPLAN_TOP = tclsh scripts/check_floorplan_top.tcl $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) \
  --setup flow/sorgue_iqe/setup.tcl --floorplan flow/sorgue_iqe/floorplan.tcl --pdn flow/sorgue_iqe/pdn.tcl \
  --place flow/$(TOP_NAME)/place.tcl --scan flow/sorgue_iqe/scan.tcl --sources flow/sorgue_iqe/power_sources.toml

check-floorplan-top:
	@$(MAKE) --no-print-directory $(TOP_BUILD)/place/place.odb
	$(CHECK_FLOORPLAN_TOP) --def $(FLOORPLAN_TOP_DEF) --chains $(FLOORPLAN_TOP_CHAINS) $(FLOORPLAN_TOP_OPTIONS)

# Partition abstract against the shapes of the partition after the ECO, from which it is written, or ABSTRACT_LEF
# against those of ABSTRACT_DEF
ABSTRACT_LEF ?= $(CHANNEL_VIEWS)/iqe_channel.lef
ABSTRACT_DEF ?= $(CHANNEL_BUILD)/eco/eco.def
CHECK_ABSTRACT = openroad -threads 1 -no_init -python -exit scripts/check_abstract.py \
  $(foreach lef,$(iqe_channel_LEFS),--lef $(lef))

check-abstract-channel:
	@$(MAKE) --no-print-directory $(CHANNEL_VIEWS)/iqe_channel.lef
	$(CHECK_ABSTRACT) --def $(ABSTRACT_DEF) --abstract $(ABSTRACT_LEF) $(OPENROAD_QUIET)

# The check scripts on drawn cases: each case must pass or fail as stated
FLOORPLAN_CASE := tests/cases/floorplan_channel

test-own-checks:
	$(CHECKS_PYTHON) scripts/power/tm2_spacing.py --self-test
	$(CURRENT_DENSITY) --self-test --lef $(CHECKS_TECH_LEF) --lef $(CHECKS_CELL_LEF) $(OPENROAD_QUIET)
	$(CURRENT_DENSITY) --def tests/cases/current_density/block.def --lef $(CHECKS_TECH_LEF) \
	  --ir tests/cases/current_density/pass $(OPENROAD_QUIET)
	@if ($(CURRENT_DENSITY) --def tests/cases/current_density/block.def --lef $(CHECKS_TECH_LEF) \
	  --ir tests/cases/current_density/fail $(OPENROAD_QUIET)); then \
	  echo "current: the overloaded case passed"; false; else echo "current: the overloaded case failed, as it must"; fi
	@if ($(CURRENT_DENSITY) --def tests/cases/current_density/two_nets.def --lef $(CHECKS_TECH_LEF) \
	  --ir tests/cases/current_density/pass $(OPENROAD_QUIET)); then \
	  echo "current: the case without VSS currents passed"; false; \
	  else echo "current: the case without VSS currents failed, as it must"; fi
	@if ($(CURRENT_DENSITY) --def tests/cases/current_density/block.def --lef $(CHECKS_TECH_LEF) \
	  --ir tests/cases/current_density/absent $(OPENROAD_QUIET)); then \
	  echo "current: the case without a current folder passed"; false; \
	  else echo "current: the case without a current folder failed, as it must"; fi
	@mkdir -p build/ownchecks/floorplan_case
	@if tclsh scripts/check_floorplan.tcl --def $(FLOORPLAN_CASE)/routed.def --lef $(CHECKS_TECH_LEF) \
	  --lef $(CHECKS_CELL_LEF) --setup $(FLOORPLAN_CASE)/settings.tcl --floorplan $(FLOORPLAN_CASE)/settings.tcl \
	  --scan $(FLOORPLAN_CASE)/settings.tcl > build/ownchecks/floorplan_case/check.log; then \
	  cat build/ownchecks/floorplan_case/check.log; echo "floorplan: the routed case with a broken chain passed"; false; fi
	@cat build/ownchecks/floorplan_case/check.log
	@missing=0; while IFS= read -r line; do \
	  grep -F -x -q -- "$$line" build/ownchecks/floorplan_case/check.log || { echo "floorplan: missing line: $$line"; missing=1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt; \
	if [ $$missing -eq 0 ]; then echo "floorplan: the routed case failed with its fill, spare flop and broken chain as expected"; \
	else echo "floorplan: the routed case did not report as expected"; false; fi
	eco/rev2/test_apply.sh
	scripts/release_files.sh --self-test
	@$(MAKE) --no-print-directory equiv-rev2-demo

# Sequential equivalence of each listed module against the frozen RTL, and the same check on good and bad clock
# gates of stat_port in copies of the RTL under build/equiv_seq/demo
.PHONY: equiv-seq equiv-seq-demo

equiv-seq:
	scripts/equiv_seq/run.sh $(EQUIV_SEQ_OPTIONS)

equiv-seq-demo:
	scripts/equiv_seq/demo.sh

# A statistics pipeline against a copy whose gates take the inverted test enable: what is read must not change
.PHONY: check-gate-miter
check-gate-miter:
	scripts/gate_miter/run.sh

# Own checks on the final layout
# They read what the sign-off judges: each level's layout and netlist after the ECO, with the chain report of its
# stitch, which no later stage changes. These targets build nothing, so a check whose file is missing fails.
FINAL_CHANNEL_DEF ?= $(CHANNEL_BUILD)/eco/eco.def
FINAL_CHANNEL_NETLIST ?= $(CHANNEL_BUILD)/eco/iqe_channel.v
FINAL_CHANNEL_CHAINS ?= $(CHANNEL_BUILD)/global/chains.txt
FINAL_CHANNEL_LEF ?= $(CHANNEL_VIEWS)/iqe_channel.lef
FINAL_TOP_DEF ?= $(TOP_BUILD)/eco/eco.def
FINAL_TOP_NETLIST ?= $(TOP_BUILD)/eco/sorgue_iqe.v
FINAL_TOP_CHAINS ?= $(TOP_BUILD)/global/chains.txt
FINAL_OUT := build/own_checks
FINAL_SCAN_TOP = --netlist $(FINAL_TOP_NETLIST) --chains $(FINAL_TOP_CHAINS)
FINAL_SCAN_CHANNEL = --channel-netlist $(FINAL_CHANNEL_NETLIST) --channel-chains $(FINAL_CHANNEL_CHAINS)

.PHONY: check-scan-channel-final check-scan-top-final check-scan-flat-final check-floorplan-channel-final \
  check-floorplan-top-final check-tm2-top-final check-abstract-channel-final

check-scan-channel-final:
	$(call need_files,$(FINAL_CHANNEL_NETLIST) $(FINAL_CHANNEL_CHAINS))
	THREADS=$(THREADS) scripts/scan_shift/run.sh channel --netlist $(FINAL_CHANNEL_NETLIST) \
	  --chains $(FINAL_CHANNEL_CHAINS) --out $(FINAL_OUT)/scan_channel $(SCAN_OPTIONS)

check-scan-top-final:
	$(call need_files,$(FINAL_TOP_NETLIST) $(FINAL_TOP_CHAINS))
	THREADS=$(THREADS) scripts/scan_shift/run.sh top $(FINAL_SCAN_TOP) --out $(FINAL_OUT)/scan_top $(SCAN_OPTIONS)

check-scan-flat-final:
	$(call need_files,$(FINAL_TOP_NETLIST) $(FINAL_TOP_CHAINS) $(FINAL_CHANNEL_NETLIST) $(FINAL_CHANNEL_CHAINS))
	THREADS=$(THREADS) scripts/scan_shift/run.sh flat $(FINAL_SCAN_TOP) $(FINAL_SCAN_CHANNEL) \
	  --out $(FINAL_OUT)/scan_flat $(SCAN_OPTIONS)

check-floorplan-channel-final:
	$(call need_files,$(FINAL_CHANNEL_DEF))
	tclsh scripts/check_floorplan.tcl --def $(FINAL_CHANNEL_DEF) $(foreach lef,$(iqe_channel_LEFS),--lef $(lef)) \
	  --setup flow/iqe_channel/setup.tcl --floorplan flow/iqe_channel/floorplan.tcl --scan flow/iqe_channel/scan.tcl \
	  $(CHECK_FLOORPLAN_OPTIONS)

check-floorplan-top-final:
	$(call need_files,$(FINAL_TOP_DEF) $(FINAL_TOP_CHAINS))
	$(CHECK_FLOORPLAN_TOP) --def $(FINAL_TOP_DEF) --chains $(FINAL_TOP_CHAINS) --layout final $(FLOORPLAN_TOP_OPTIONS)

check-tm2-top-final:
	$(call need_files,$(FINAL_TOP_DEF))
	$(CHECKS_PYTHON) scripts/power/tm2_spacing.py --def $(FINAL_TOP_DEF) $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef))

check-abstract-channel-final:
	$(call need_files,$(FINAL_CHANNEL_DEF) $(FINAL_CHANNEL_LEF))
	$(CHECK_ABSTRACT) --def $(FINAL_CHANNEL_DEF) --abstract $(FINAL_CHANNEL_LEF) $(OPENROAD_QUIET)

# Every own check on the final files, each in a make call of its own, going on after a failure. Each check prints
# one line with its time, its output goes to a log beside the summary, and any failure fails the whole run.
OWN_CHECKS_FINAL := check-reset-x check-scan-channel-final check-scan-top-final check-scan-flat-final \
  check-floorplan-channel-final check-floorplan-top-final check-tm2-top-final check-current-channel \
  check-current-top check-taps-current-top check-abstract-channel-final

own-checks-final:
	@mkdir -p $(FINAL_OUT); passed=0; failed=0; : > $(FINAL_OUT)/summary.txt; \
	for check in $(OWN_CHECKS_FINAL); do \
	  start=$$(date +%s); \
	  if RESET_X_OUT=$(FINAL_OUT)/reset_x $(MAKE) --no-print-directory $$check > $(FINAL_OUT)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -3 $(FINAL_OUT)/$$check.log; \
	  fi; \
	  line="own-check: $$check $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$line"; echo "$$line" >> $(FINAL_OUT)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(FINAL_OUT)/summary.txt; \
	[ $$failed -eq 0 ]

# Activity over the workload's peak window: clock gate duty, memory accesses, and the register toggles of channel 0
# and the top level's units while each has no work. The register records of synthesis add the bits it kept.
ACTIVITY_RECORDS = $(CHANNEL_BUILD)/synth/registers.tsv:sorgue_iqe_tb.dut.u_channel0 \
  $(TOP_BUILD)/synth/registers.tsv:sorgue_iqe_tb.dut

.PHONY: power-activity
power-activity:
	ACTIVITY_PYTHON=$(CHECKS_PYTHON) ACTIVITY_RECORDS="$(ACTIVITY_RECORDS)" scripts/power/activity_run.sh
