# Top-level rules

# Speed grade: the released 137.5 MHz grade, or with GRADE=160 the 160 MHz grade, which takes its constraints, flow
# settings and build folder under the name sorgue_iqe_160, revision 2's patched sources and the grade's partition.
# With DERIVATIVE=rect the rectangle derivative takes them under the name sorgue_iqe_rect, with revision 2's patched
# sources and the released partition.
TOP_NAME := sorgue_iqe$(if $(GRADE),_$(GRADE))$(if $(DERIVATIVE),_$(DERIVATIVE))
TOP_BUILD := build/$(TOP_NAME)
TOP_MEMORY := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_TECH_LEF := $(TOP_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef
TOP_CELL_LEF := $(TOP_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Partition views
# The partition enters by the abstract and the timing views that its own flow writes, one corner a view, exactly as
# they are handed off.
TOP_CHANNEL_LEF ?= $(CHANNEL_VIEWS)/iqe_channel.lef
TOP_PARTITION_LEF := $(TOP_CHANNEL_LEF)
TOP_PARTITION_SLOW := $(CHANNEL_VIEWS)/iqe_channel_slow.lib
TOP_PARTITION_FAST := $(CHANNEL_VIEWS)/iqe_channel_fast.lib
TOP_PARTITION_TYP := $(CHANNEL_VIEWS)/iqe_channel_typ.lib
TOP_PARTITION_SHIFT_SLOW := $(CHANNEL_VIEWS)/iqe_channel_shift_slow.lib
TOP_PARTITION_SHIFT_FAST := $(CHANNEL_VIEWS)/iqe_channel_shift_fast.lib
TOP_PARTITION_SHIFT_TYP := $(CHANNEL_VIEWS)/iqe_channel_shift_typ.lib

# The partition enters synthesis and layout as a library cell, by its views
sorgue_iqe_TOP := sorgue_iqe
sorgue_iqe_FILELISTS ?= rtl/common/files.f rtl/top/solver_files.f rtl/top/files.f
sorgue_iqe_SDC_FUNC := constraints/$(TOP_NAME)/func.sdc
sorgue_iqe_SDC_SHIFT := constraints/$(TOP_NAME)/shift.sdc
sorgue_iqe_SDC := $(sorgue_iqe_SDC_FUNC) $(sorgue_iqe_SDC_SHIFT)
TOP_SYNTH_SDC := $(sorgue_iqe_SDC_FUNC)
# The 160 MHz grade's top level is synthesized at high effort. At the default effort the solver's paths from its
# sequencer into the error and tap registers came out of synthesis between 0.01 ns inside and 0.05 ns outside the
# period, by the estimate, depending on the partition's views, and the netlist that missed was 1,100 cells larger and
# overflowed global routing by 12,700 tracks.
TOP_SYNTH_EFFORT := $(if $(GRADE),high)
sorgue_iqe_LEFS := $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_REFS)/sg13g2_sram/lef/$(TOP_MEMORY).lef $(TOP_PARTITION_LEF)
sorgue_iqe_LIBS_SLOW := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_REFS)/sg13g2_sram/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib $(TOP_PARTITION_SLOW)
sorgue_iqe_LIBS_FAST := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(TOP_REFS)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib $(TOP_PARTITION_FAST)
sorgue_iqe_RESETS := core_rst_n sample_rst_n
sorgue_iqe_SOURCES = $(call filelist_sources,$(sorgue_iqe_FILELISTS))

# The grade's settings files, and the released level's that they source
TOP_FLOW_FILES = $(call flow_files,sorgue_iqe,$(TOP_NAME),$(1))

TOP_SYNTH_ENV = SYNTH_TOP=sorgue_iqe SYNTH_FILELISTS="$(sorgue_iqe_FILELISTS)" SYNTH_LIBS="$(sorgue_iqe_LIBS_SLOW)" \
  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF)" SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_RESETS="$(sorgue_iqe_RESETS)" \
  SYNTH_EFFORT=$(TOP_SYNTH_EFFORT)
TOP_ENV = FLOW_BLOCK=$(TOP_NAME) FLOW_BUILD=$(TOP_BUILD) FLOW_TOP=sorgue_iqe \
  FLOW_LIBS_SLOW="$(sorgue_iqe_LIBS_SLOW)" FLOW_LIBS_FAST="$(sorgue_iqe_LIBS_FAST)" FLOW_LEFS="$(sorgue_iqe_LEFS)" \
  FLOW_SDC_FUNC=$(sorgue_iqe_SDC_FUNC) FLOW_SDC_SHIFT=$(sorgue_iqe_SDC_SHIFT)

# Synthesis
$(TOP_BUILD)/synth/inputs.md5: $(TOP_PARTITION_SLOW) $(TOP_PARTITION_FAST) $(TOP_PARTITION_TYP) FORCE
	$(call stamp,$@,$(sorgue_iqe_FILELISTS) $(sorgue_iqe_SOURCES) $(sorgue_iqe_SDC_FUNC) $(TOP_PARTITION_SLOW) tools/synth.tcl \
	  $(if $(TOP_SYNTH_EFFORT),flow/sorgue_iqe/rules.mk))

$(TOP_BUILD)/synth/sorgue_iqe.v: $(TOP_BUILD)/synth/inputs.md5
	$(call run_synth,$(TOP_BUILD)/synth,$(TOP_SYNTH_ENV))

# Floorplan: outline, partitions, memories, pins, power grid and supply taps
$(TOP_BUILD)/floorplan/inputs.md5: $(TOP_BUILD)/synth/sorgue_iqe.v $(TOP_PARTITION_LEF) $(TOP_PARTITION_FAST) \
  $(TOP_PARTITION_TYP) FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_LEF) $(TOP_PARTITION_FAST) $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl \
	  $(FLOW_LIB)/floorplan.tcl $(call TOP_FLOW_FILES,setup.tcl floorplan.tcl pdn.tcl) \
	  $(if $(GRADE),$(TOP_BUILD)/floorplan/ports.tcl))

# A grade keeps release 1.3's ports, which the floorplan places from a list written from that release's final layout
ifdef GRADE
TOP_RELEASED_DEF := build/sorgue_iqe/eco/eco.def
$(TOP_BUILD)/floorplan/ports.tcl: $(TOP_RELEASED_DEF) scripts/port_places.py
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) scripts/port_places.py --def $< --out $@

$(TOP_BUILD)/floorplan/inputs.md5: $(TOP_BUILD)/floorplan/ports.tcl
endif

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.md5
	$(call run_pnr,$(FLOW_LIB)/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log,$(TOP_ENV))
	@grep -E "^(floorplan|pdn):" $(TOP_BUILD)/floorplan/floorplan.log

# Scan flops in place of plain flops
$(TOP_BUILD)/scan/inputs.md5: $(TOP_BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/scan_swap.tcl $(call TOP_FLOW_FILES,setup.tcl scan.tcl))

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/scan/inputs.md5
	$(call run_pnr,$(FLOW_LIB)/scan_swap.tcl,$(TOP_BUILD)/scan/scan.log,$(TOP_ENV))

# First global placement, with a buffer at every port
$(TOP_BUILD)/global/inputs.md5: $(TOP_BUILD)/scan/scan.odb FORCE
	$(call stamp,$@,$< $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl $(call TOP_FLOW_FILES,setup.tcl) flow/sorgue_iqe/global_place.tcl \
	  $(call TOP_FLOW_FILES,place.tcl))

$(TOP_BUILD)/global/global.odb: $(TOP_BUILD)/global/inputs.md5
	$(call run_pnr,flow/sorgue_iqe/global_place.tcl,$(TOP_BUILD)/global/global.log,$(TOP_ENV))

# Timing-driven placement, repair and detailed placement
$(TOP_BUILD)/place/inputs.md5: $(TOP_BUILD)/global/global.odb FORCE
	$(call stamp,$@,$< $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/spares.tcl flow/sorgue_iqe/place_repair.tcl $(call TOP_FLOW_FILES,setup.tcl) \
	  $(call TOP_FLOW_FILES,place.tcl))

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/place/inputs.md5
	$(call run_pnr,flow/sorgue_iqe/place_repair.tcl,$(TOP_BUILD)/place/place.log,$(TOP_ENV))
	@cat $(TOP_BUILD)/place/summary.txt

# Clock trees, the port budgets read again on them, and repair
$(TOP_BUILD)/cts/inputs.md5: $(TOP_BUILD)/place/place.odb FORCE
	$(call stamp,$@,$< $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/memory_clocks.tcl $(call TOP_FLOW_FILES,setup.tcl) \
	  $(call TOP_FLOW_FILES,scan.tcl cts.tcl clock_trees.tcl) $(FLOW_LIB)/clock_trunk.tcl tools/layout.tcl)

$(TOP_BUILD)/cts/cts.odb: $(TOP_BUILD)/cts/inputs.md5
	$(call run_pnr,$(FLOW_LIB)/cts.tcl,$(TOP_BUILD)/cts/cts.log,$(TOP_ENV))
	@cat $(TOP_BUILD)/cts/summary.txt

# Partition diodes, global and detailed routing, fill
$(TOP_BUILD)/route/inputs.md5: $(TOP_BUILD)/cts/cts.odb FORCE
	$(call stamp,$@,$< $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/reroute.tcl $(call TOP_FLOW_FILES,setup.tcl) \
	  flow/sorgue_iqe/route.tcl tools/layout.tcl)

$(TOP_BUILD)/route/route.odb: $(TOP_BUILD)/route/inputs.md5
	$(call run_pnr,flow/sorgue_iqe/route.tcl,$(TOP_BUILD)/route/route.log,$(TOP_ENV))

$(TOP_BUILD)/route/route.def $(TOP_BUILD)/route/sorgue_iqe.v: $(TOP_BUILD)/route/route.odb ;

# Timing of the routed layout on extracted parasitics
$(TOP_BUILD)/report/inputs.md5: $(TOP_BUILD)/route/route.odb FORCE
	$(call stamp,$@,$< $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/report.tcl $(call TOP_FLOW_FILES,setup.tcl))

$(TOP_BUILD)/report/summary.txt: $(TOP_BUILD)/report/inputs.md5
	$(call run_pnr,$(FLOW_LIB)/report.tcl,$(TOP_BUILD)/report/report.log,$(TOP_ENV))
	@cat $@

# ECO on the routed layout for the limits that the extracted report still finds, with test mode and scan enable
# free, and for input ports left without a buffer, with its own extracted timing
$(TOP_BUILD)/eco/inputs.md5: $(TOP_BUILD)/report/summary.txt FORCE
	$(call stamp,$@,$(TOP_BUILD)/route/route.odb $(TOP_BUILD)/report/sorgue_iqe_slow.spef \
	  $(TOP_BUILD)/report/sorgue_iqe_fast.spef $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl $(call TOP_FLOW_FILES,setup.tcl) \
	  $(call TOP_FLOW_FILES,scan.tcl) $(FLOW_LIB)/eco_timing.tcl $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/clock_balance.tcl \
	  $(call TOP_FLOW_FILES,eco.tcl) $(if $(filter sorgue_iqe,$(TOP_NAME)),eco/rev2/cells.tcl))

$(TOP_BUILD)/eco/eco.odb: $(TOP_BUILD)/eco/inputs.md5
	$(call run_pnr,flow/$(TOP_NAME)/eco.tcl,$(TOP_BUILD)/eco/eco.log,$(TOP_ENV))
	@grep -E "^(eco|timing):" $(TOP_BUILD)/eco/eco.log

$(TOP_BUILD)/eco/eco.def $(TOP_BUILD)/eco/sorgue_iqe.v: $(TOP_BUILD)/eco/eco.odb ;

# Final files that flat timing and the clock spread report read, which a revision of the top level sets to its own
TOP_FINAL ?= $(TOP_BUILD)/eco

# Flat timing of the routed top level with the partition's routed netlist and parasitics, one corner a session, with
# the grade's reset bound and the top level's part of it in the functional mode
TOP_RESET_BOUND := $(if $(GRADE),4.8,5.0)
TOP_RESET_PART := $(if $(GRADE),2.8,3.0)
# The 160 MHz grade and the rectangle hold flat timing's own margins as bars, the released top level reports them
TOP_FLAT_MARGINS := $(if $(GRADE)$(DERIVATIVE),bar,report)
TOP_FLAT := $(TOP_BUILD)/flat
TOP_FLAT_CORNERS := slow typ fast
TOP_FLAT_LIBS_SLOW := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_REFS)/sg13g2_sram/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib $(filter-out $(firstword $(iqe_channel_LIBS_SLOW)),$(iqe_channel_LIBS_SLOW))
TOP_FLAT_LIBS_FAST := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(TOP_REFS)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib $(filter-out $(firstword $(iqe_channel_LIBS_FAST)),$(iqe_channel_LIBS_FAST))
TOP_FLAT_LIBS_TYP := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(TOP_REFS)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib $(filter-out $(firstword $(iqe_channel_LIBS_TYP)),$(iqe_channel_LIBS_TYP))

# The top level's reading of the reset paths through the partition's views, which flat timing compares with its own:
# the functional views in the functional mode, as the top level's sign-off reads them, and the shift views in shift
TOP_FLAT_SHIFT_LIBS = $(filter-out $(TOP_PARTITION_$(1)),$(sorgue_iqe_LIBS_$(1))) $(TOP_PARTITION_SHIFT_$(1))

.PRECIOUS: $(TOP_FLAT)/resets_hier_%.txt $(TOP_FLAT)/resets_hier_shift_%.txt
$(TOP_FLAT)/resets_hier_%.txt: $(TOP_FINAL)/eco.odb $(TOP_PARTITION_SLOW) $(TOP_PARTITION_FAST) $(TOP_PARTITION_TYP) \
  flow/sorgue_iqe/reset_views.tcl $(sorgue_iqe_SDC)
	$(call run_pnr,flow/sorgue_iqe/reset_views.tcl,$(TOP_FLAT)/resets_hier_$*.log,FLAT_MODE=func FLAT_CORNER=$* \
	  FLAT_OUT=$(TOP_FLAT) FLAT_HIER_LIBS="$(sorgue_iqe_LIBS_$(shell echo $* | tr a-z A-Z))" \
	  FLAT_TOP_NETLIST=$(TOP_FINAL)/sorgue_iqe.v FLAT_TOP_SPEF=$(TOP_FINAL)/sorgue_iqe_$*.spef \
	  FLAT_SDC=$(sorgue_iqe_SDC_FUNC))
	@grep "^resets:" $(TOP_FLAT)/resets_hier_$*.log | tail -3

# The shorter stem makes this rule, not the one above, read the shift views
$(TOP_FLAT)/resets_hier_shift_%.txt: $(TOP_FINAL)/eco.odb $(TOP_PARTITION_SHIFT_SLOW) $(TOP_PARTITION_SHIFT_FAST) \
  $(TOP_PARTITION_SHIFT_TYP) flow/sorgue_iqe/reset_views.tcl $(sorgue_iqe_SDC)
	$(call run_pnr,flow/sorgue_iqe/reset_views.tcl,$(TOP_FLAT)/resets_hier_shift_$*.log,FLAT_MODE=shift FLAT_CORNER=$* \
	  FLAT_OUT=$(TOP_FLAT) FLAT_HIER_LIBS="$(call TOP_FLAT_SHIFT_LIBS,$(shell echo $* | tr a-z A-Z))" \
	  FLAT_TOP_NETLIST=$(TOP_FINAL)/sorgue_iqe.v FLAT_TOP_SPEF=$(TOP_FINAL)/sorgue_iqe_$*.spef \
	  FLAT_SDC=$(sorgue_iqe_SDC_SHIFT))
	@grep "^resets:" $(TOP_FLAT)/resets_hier_shift_$*.log | tail -3

$(TOP_FLAT)/summary_%.txt: $(TOP_FINAL)/eco.odb $(CHANNEL_BUILD)/eco/iqe_channel_%.spef flow/sorgue_iqe/flat_timing.tcl \
  $(sorgue_iqe_SDC) $(TOP_FLAT)/resets_hier_%.txt $(TOP_FLAT)/resets_hier_shift_%.txt
	$(call run_pnr,flow/sorgue_iqe/flat_timing.tcl,$(TOP_FLAT)/flat_$*.log,FLAT_CORNER=$* FLAT_OUT=$(TOP_FLAT) \
	  FLAT_RESETS_HIER_FUNC=$(TOP_FLAT)/resets_hier_$*.txt FLAT_RESETS_HIER_SHIFT=$(TOP_FLAT)/resets_hier_shift_$*.txt \
	  FLAT_LIBS="$(TOP_FLAT_LIBS_$(shell echo $* | tr a-z A-Z))" FLAT_PARTITION_NETLIST=$(CHANNEL_BUILD)/eco/iqe_channel.v \
	  FLAT_TOP_NETLIST=$(TOP_FINAL)/sorgue_iqe.v FLAT_TOP_SPEF=$(TOP_FINAL)/sorgue_iqe_$*.spef \
	  FLAT_PARTITION_SPEF=$(CHANNEL_BUILD)/eco/iqe_channel_$*.spef \
	  FLAT_SDC_FUNC=$(sorgue_iqe_SDC_FUNC) FLAT_SDC_SHIFT=$(sorgue_iqe_SDC_SHIFT) \
	  FLAT_RESET_BOUND=$(TOP_RESET_BOUND) FLAT_RESET_TOP_PART=$(TOP_RESET_PART) FLAT_MARGINS=$(TOP_FLAT_MARGINS))
	@cat $@

# Clock arrival at each level's registers on its final extraction, one corner a session: the register spread and the
# latency of the port registers, which the integration guide hands on, and the two clocks' skew at the partition
# pins. The slow corner fails above the specification's spread aim or past 0.45 ns of skew at a partition pin.
CLOCK_SPREAD := build/clock_spread
CLOCK_SPREAD_CORNERS := slow typ fast

$(CLOCK_SPREAD)/sorgue_iqe/spread_%.txt: $(TOP_FINAL)/eco.odb scripts/clock_spread.tcl $(sorgue_iqe_SDC)
	$(call run_pnr,scripts/clock_spread.tcl,$(CLOCK_SPREAD)/sorgue_iqe/spread_$*.log,SPREAD_ODB=$< \
	  SPREAD_SPEF=$(TOP_FINAL)/sorgue_iqe_$*.spef SPREAD_LIBS="$(sorgue_iqe_LIBS_$(shell echo $* | tr a-z A-Z))" \
	  SPREAD_SDC=$(sorgue_iqe_SDC_FUNC) SPREAD_CORNER=$* SPREAD_OUT=$(CLOCK_SPREAD)/sorgue_iqe SPREAD_AIM=0.20)

$(CLOCK_SPREAD)/iqe_channel/spread_%.txt: $(CHANNEL_BUILD)/eco/eco.odb scripts/clock_spread.tcl $(iqe_channel_SDC)
	$(call run_pnr,scripts/clock_spread.tcl,$(CLOCK_SPREAD)/iqe_channel/spread_$*.log,SPREAD_ODB=$< \
	  SPREAD_SPEF=$(CHANNEL_BUILD)/eco/iqe_channel_$*.spef SPREAD_LIBS="$(iqe_channel_LIBS_$(shell echo $* | tr a-z A-Z))" \
	  SPREAD_SDC=$(iqe_channel_SDC_FUNC) SPREAD_CORNER=$* SPREAD_OUT=$(CLOCK_SPREAD)/iqe_channel SPREAD_AIM=0.15)

.PHONY: clock-spread
clock-spread: $(foreach level,iqe_channel sorgue_iqe,$(foreach corner,$(CLOCK_SPREAD_CORNERS),$(CLOCK_SPREAD)/$(level)/spread_$(corner).txt))
	@grep -h -E "registers|port registers" $^

# Stream of the routed top level, with the kit's cells, the memories and the partition's own stream
TOP_CHANNEL_GDS ?= $(CHANNEL_BUILD)/gds/iqe_channel.gds
TOP_GDS := $(TOP_BUILD)/gds/sorgue_iqe.gds

$(TOP_GDS): $(TOP_BUILD)/eco/eco.def $(FLOW_LIB)/gds.py $(TOP_CHANNEL_GDS)
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) $(FLOW_LIB)/gds.py --def $< --top sorgue_iqe --out $@ \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) --gds $(TOP_CHANNEL_GDS) \
	  --gds $(TOP_REFS)/sg13g2_sram/gds/$(TOP_MEMORY).gds \
	  --gds $(TOP_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $(dir $@)gds.log 2>&1 || (tail -5 $(dir $@)gds.log; false)
	@tail -1 $(dir $@)gds.log

# Picture of the supply taps at W/6 on the bottom edge, from the stream
$(TOP_BUILD)/gds/taps.png: $(TOP_GDS) flow/sorgue_iqe/picture_taps.py
	$(FLOW_PYTHON) flow/sorgue_iqe/picture_taps.py --gds $< --out $@

# Picture of the clock distribution's trunk, feeds and taps on Metal5 and TopMetal1
$(TOP_BUILD)/eco/trunk.png: $(TOP_BUILD)/eco/eco.def flow/sorgue_iqe/picture_trunk.py
	$(FLOW_PYTHON) flow/sorgue_iqe/picture_trunk.py --def $< --partition-size $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(CHANNEL_VIEWS)/iqe_channel.lef) --out $@

# Picture of the placed layout
$(TOP_BUILD)/place/place.png: $(TOP_BUILD)/place/place.odb flow/sorgue_iqe/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/place/place.def PICTURE_PNG=$@ FLOW_LEFS="$(sorgue_iqe_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/sorgue_iqe/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1

# Picture of the routed layout after the ECO
$(TOP_BUILD)/eco/eco.png: $(TOP_BUILD)/eco/eco.odb flow/sorgue_iqe/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/eco/eco.def PICTURE_PNG=$@ PICTURE_LAYER=TopMetal1 FLOW_LEFS="$(sorgue_iqe_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/sorgue_iqe/picture.tcl > $(TOP_BUILD)/eco/picture.log 2>&1

# Picture of the region's left end with the pair over the clock trunk's centre, Metal1 and TopMetal1 supply wires
$(TOP_BUILD)/eco/trunk_pair.png: $(TOP_BUILD)/eco/eco.odb flow/sorgue_iqe/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/eco/eco.def PICTURE_PNG=$@ PICTURE_LAYER="Metal1 TopMetal1" PICTURE_SUPPLY=1 \
	  PICTURE_AREA="1140 900 1300 1110" FLOW_LEFS="$(sorgue_iqe_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/sorgue_iqe/picture.tcl > $(TOP_BUILD)/eco/picture_pair.log 2>&1

# The supply taps that the floorplan wrote must be the committed list, the rectangle's its own
TOP_SOURCES := flow/$(if $(DERIVATIVE),$(TOP_NAME),sorgue_iqe)/power_sources.toml

check-taps-top: $(TOP_BUILD)/floorplan/floorplan.odb
	diff $(TOP_SOURCES) $(TOP_BUILD)/floorplan/power_sources.toml

.PHONY: synth-top floorplan-top place-top cts-top route-top report-top eco-top flat-timing-top gds-top picture-top check-taps-top
synth-top: $(TOP_BUILD)/synth/sorgue_iqe.v
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
place-top: $(TOP_BUILD)/place/place.odb
cts-top: $(TOP_BUILD)/cts/cts.odb
route-top: $(TOP_BUILD)/route/route.odb
report-top: $(TOP_BUILD)/report/summary.txt
eco-top: $(TOP_BUILD)/eco/eco.odb
flat-timing-top: $(foreach corner,$(TOP_FLAT_CORNERS),$(TOP_FLAT)/summary_$(corner).txt)
gds-top: $(TOP_GDS)
picture-top: $(TOP_BUILD)/place/place.png $(TOP_BUILD)/eco/eco.png $(TOP_BUILD)/gds/taps.png $(TOP_BUILD)/eco/trunk.png \
  $(TOP_BUILD)/eco/trunk_pair.png

# Each partition input's setup slack against its view's budget, and the wire from its driver, on the placed layout
$(TOP_BUILD)/place/partition_budgets.txt: $(TOP_BUILD)/place/place.odb $(FLOW_LIB)/partition_budgets.tcl
	$(call run_pnr,$(FLOW_LIB)/partition_budgets.tcl,$(TOP_BUILD)/place/partition_budgets.log,$(TOP_ENV))
	@cat $@

.PHONY: budgets-top
budgets-top: $(TOP_BUILD)/place/partition_budgets.txt

# Global routing of the placed layout, for its congestion
$(TOP_BUILD)/place/congestion.log: $(TOP_BUILD)/place/place.odb flow/sorgue_iqe/congestion.tcl
	$(call run_pnr,flow/sorgue_iqe/congestion.tcl,$@,$(TOP_ENV))
	@grep -E "GRT-9038|Total  " $@ | tail -2

.PHONY: congestion-top
congestion-top: $(TOP_BUILD)/place/congestion.log

# Hand-off views of the top level from its final database: the abstract, with the L's outline and the supply taps
# as pins, and one timing view a corner, each from a session that holds that corner alone
TOP_VIEWS := $(TOP_BUILD)/views
sorgue_iqe_LIBS_TYP := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(TOP_REFS)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib $(TOP_PARTITION_TYP)

$(TOP_VIEWS)/sorgue_iqe.lef: $(TOP_BUILD)/eco/eco.odb flow/sorgue_iqe/abstract.tcl $(FLOW_LIB)/cover.tcl
	$(call run_pnr,flow/sorgue_iqe/abstract.tcl,$(TOP_VIEWS)/abstract.log,$(TOP_ENV))
	@grep "^abstract:" $(TOP_VIEWS)/abstract.log | tail -2

$(TOP_VIEWS)/sorgue_iqe_%.lib: $(TOP_BUILD)/eco/eco.odb $(FLOW_LIB)/views.tcl $(sorgue_iqe_SDC)
	$(call run_pnr,$(FLOW_LIB)/views.tcl,$(TOP_VIEWS)/views_$*.log,\
	  $(TOP_ENV) VIEW_STAGE=eco VIEW_MODE=func VIEW_CORNER=$* VIEW_RESETS="$(sorgue_iqe_RESETS)" \
	  VIEW_LIBS="$(sorgue_iqe_LIBS_$(shell echo $* | tr a-z A-Z))")
	@tail -2 $(TOP_VIEWS)/views_$*.log

TOP_HANDOFF := build/handoff/sorgue_iqe
TOP_HANDOFF_FILES := $(TOP_GDS) $(TOP_VIEWS)/sorgue_iqe.lef \
  $(foreach corner,slow fast typ,$(TOP_VIEWS)/sorgue_iqe_$(corner).lib) \
  $(TOP_BUILD)/eco/sorgue_iqe.v $(foreach corner,slow fast,$(TOP_BUILD)/eco/sorgue_iqe_$(corner).spef) \
  $(foreach mode,func shift,$(TOP_BUILD)/eco/sorgue_iqe_$(mode).sdc)

.PHONY: views-top handoff-top
views-top: $(TOP_VIEWS)/sorgue_iqe.lef $(foreach corner,slow fast typ,$(TOP_VIEWS)/sorgue_iqe_$(corner).lib)

handoff-top: $(TOP_HANDOFF_FILES)
	@mkdir -p $(TOP_HANDOFF)
	cp $^ $(TOP_HANDOFF)/
	@echo "handoff: $(TOP_HANDOFF), $(words $^) files"

# Worst setup paths by group at the slow corner, on the placed, the tree or the final stage
define top_path_groups
$$(TOP_BUILD)/$(1)/path_groups.txt: $$(TOP_BUILD)/$(1)/$(1).odb $$(FLOW_LIB)/path_groups.tcl
	$$(call run_pnr,$$(FLOW_LIB)/path_groups.tcl,$$(TOP_BUILD)/$(1)/path_groups.log,$$(TOP_ENV) GROUPS_STAGE=$(1))
	@cat $$@
endef
$(foreach stage,place cts eco,$(eval $(call top_path_groups,$(stage))))
