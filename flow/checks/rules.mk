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
  check-tm2-top check-floorplan-top check-abstract-channel test-own-checks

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
	$(CURRENT_DENSITY) --def $(CURRENT_TOP_DEF) $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) --ir $(CURRENT_TOP_IR) \
	  $(OPENROAD_QUIET)

check-current-channel:
	$(CURRENT_DENSITY) --def $(CURRENT_CHANNEL_DEF) $(foreach lef,$(iqe_channel_LEFS),--lef $(lef)) \
	  --ir $(CURRENT_CHANNEL_IR) $(OPENROAD_QUIET)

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

check-floorplan-top:
	@$(MAKE) --no-print-directory $(TOP_BUILD)/place/place.odb
	tclsh scripts/check_floorplan_top.tcl --def $(FLOORPLAN_TOP_DEF) $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) \
	  --setup flow/sorgue_iqe/setup.tcl --floorplan flow/sorgue_iqe/floorplan.tcl --pdn flow/sorgue_iqe/pdn.tcl \
	  --place flow/sorgue_iqe/place.tcl --scan flow/sorgue_iqe/scan.tcl --chains $(FLOORPLAN_TOP_CHAINS) \
	  --sources flow/sorgue_iqe/power_sources.toml $(FLOORPLAN_TOP_OPTIONS)

# Partition abstract against the routed partition's own shapes, or ABSTRACT_LEF against them
ABSTRACT_LEF ?= $(CHANNEL_VIEWS)/iqe_channel.lef

check-abstract-channel:
	@$(MAKE) --no-print-directory $(CHANNEL_VIEWS)/iqe_channel.lef
	openroad -threads 1 -no_init -python -exit scripts/check_abstract.py --def $(CHANNEL_BUILD)/route/route.def \
	  $(foreach lef,$(iqe_channel_LEFS),--lef $(lef)) --abstract $(ABSTRACT_LEF) $(OPENROAD_QUIET)

# The check scripts on drawn cases: each case must pass or fail as stated
test-own-checks:
	$(CHECKS_PYTHON) scripts/power/tm2_spacing.py --self-test
	$(CURRENT_DENSITY) --self-test --lef $(CHECKS_TECH_LEF) --lef $(CHECKS_CELL_LEF) $(OPENROAD_QUIET)
	$(CURRENT_DENSITY) --def tests/cases/current_density/block.def --lef $(CHECKS_TECH_LEF) \
	  --ir tests/cases/current_density/pass $(OPENROAD_QUIET)
	@if ($(CURRENT_DENSITY) --def tests/cases/current_density/block.def --lef $(CHECKS_TECH_LEF) \
	  --ir tests/cases/current_density/fail $(OPENROAD_QUIET)); then \
	  echo "current: the overloaded case passed"; false; else echo "current: the overloaded case failed, as it must"; fi
