# Channel partition rules

IHP_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CHANNEL_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Speed grade: the released 137.5 MHz grade, or with GRADE=160 the 160 MHz grade, which takes its constraints, flow
# settings and build folder under the name iqe_channel_160
CHANNEL_NAME := iqe_channel$(if $(GRADE),_$(GRADE))

iqe_channel_TOP := iqe_channel
iqe_channel_FILELISTS ?= rtl/common/files.f rtl/channel/files.f
iqe_channel_SDC_FUNC := constraints/$(CHANNEL_NAME)/func.sdc
iqe_channel_SDC_SHIFT := constraints/$(CHANNEL_NAME)/shift.sdc
iqe_channel_SDC := $(wildcard constraints/$(CHANNEL_NAME)/*.sdc)
iqe_channel_LEFS := $(IHP_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CHANNEL_MACROS),$(IHP_REFS)/sg13g2_sram/lef/$(macro).lef)
iqe_channel_LIBS_SLOW := $(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHANNEL_MACROS),$(IHP_REFS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
iqe_channel_LIBS_FAST := $(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(CHANNEL_MACROS),$(IHP_REFS)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
iqe_channel_LIBS_TYP := $(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(CHANNEL_MACROS),$(IHP_REFS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
iqe_channel_RESETS := core_rst_n sample_rst_n
iqe_channel_CLOCKS := core_clk sample_clk
iqe_channel_EQ_RESETS := core_rst_n=0 sample_rst_n=0
iqe_channel_EQ_CONSTANTS := scan_en=0
iqe_channel_EQ_DROP_PORTS := scan_out

# A build with another multiplier count takes a copy of the package
ifdef MULTIPLIERS
CHANNEL_BUILD := build/iqe_channel-m$(MULTIPLIERS)
iqe_channel_FILELISTS := $(CHANNEL_BUILD)/rtl/files.f rtl/channel/files.f

$(CHANNEL_BUILD)/rtl/files.f: rtl/common/files.f rtl/common/iqe_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/(MULTIPLIERS *= *)[0-9]+/\1$(MULTIPLIERS)/' rtl/common/iqe_pkg.sv > $(dir $@)iqe_pkg.sv
	sed 's|^rtl/common/iqe_pkg.sv|$(dir $@)iqe_pkg.sv|' rtl/common/files.f > $@

$(CHANNEL_BUILD)/synth/inputs.md5: $(CHANNEL_BUILD)/rtl/files.f
else
CHANNEL_BUILD := build/$(CHANNEL_NAME)
endif

$(eval $(call block_flow,iqe_channel,$(CHANNEL_BUILD),$(CHANNEL_NAME)))

$(CHANNEL_BUILD)/global/global.def: $(CHANNEL_BUILD)/global/global.odb ;
$(CHANNEL_BUILD)/place/place.def: $(CHANNEL_BUILD)/place/place.odb ;
$(CHANNEL_BUILD)/route/route.def $(CHANNEL_BUILD)/route/iqe_channel.v: $(CHANNEL_BUILD)/route/route.odb ;
$(foreach corner,slow fast typ,$(CHANNEL_BUILD)/report/iqe_channel_$(corner).spef) \
  $(CHANNEL_BUILD)/report/iqe_channel.spef: $(CHANNEL_BUILD)/report/summary.txt ;

# ECO on the routed partition: limits, hold cells that the extracted layout no longer needs, and hold to the
# margin that flat timing across both levels asks, with its own extraction
$(CHANNEL_BUILD)/eco/inputs.md5: $(CHANNEL_BUILD)/report/summary.txt FORCE
	$(call stamp,$@,$(CHANNEL_BUILD)/route/route.odb $(CHANNEL_BUILD)/report/iqe_channel_slow.spef \
	  $(CHANNEL_BUILD)/report/iqe_channel_fast.spef $(iqe_channel_SDC) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/eco_timing.tcl \
	  $(FLOW_LIB)/reroute.tcl $(call flow_files,iqe_channel,$(CHANNEL_NAME),setup.tcl scan.tcl route.tcl \
	  eco.tcl))

$(CHANNEL_BUILD)/eco/eco.odb: $(CHANNEL_BUILD)/eco/inputs.md5
	$(call run_pnr,flow/$(CHANNEL_NAME)/eco.tcl,$(CHANNEL_BUILD)/eco/eco.log,$(iqe_channel_ENV))
	@grep -E "^eco:" $(CHANNEL_BUILD)/eco/eco.log | tail -5
	@cat $(CHANNEL_BUILD)/eco/summary.txt

$(CHANNEL_BUILD)/eco/eco.def $(CHANNEL_BUILD)/eco/iqe_channel.v \
  $(foreach corner,slow fast typ,$(CHANNEL_BUILD)/eco/iqe_channel_$(corner).spef) \
  $(foreach mode,func shift,$(CHANNEL_BUILD)/eco/iqe_channel_$(mode).sdc): $(CHANNEL_BUILD)/eco/eco.odb ;

# Stream of the partition after the ECO, with the kit's cells and memories
CHANNEL_GDS := $(CHANNEL_BUILD)/gds/iqe_channel.gds

$(CHANNEL_GDS): $(CHANNEL_BUILD)/eco/eco.def $(FLOW_LIB)/gds.py
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) $(FLOW_LIB)/gds.py --def $< --top iqe_channel --out $@ --map $(IHP_MAP) \
	  $(foreach lef,$(iqe_channel_LEFS),--lef $(lef)) \
	  $(foreach macro,$(CHANNEL_MACROS),--gds $(IHP_REFS)/sg13g2_sram/gds/$(macro).gds) \
	  --gds $(IHP_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $(dir $@)gds.log 2>&1 || (tail -5 $(dir $@)gds.log; false)
	@tail -1 $(dir $@)gds.log

# Views for the top level from the routed partition: the abstract, and one
# timing view per mode and corner, each from a session that holds that corner
# alone. The shift views are handed off for the chip's own shift timing, and
# the top level reads only the functional ones.
CHANNEL_VIEWS := $(CHANNEL_BUILD)/views
CHANNEL_VIEW_CORNERS := slow fast typ

$(CHANNEL_VIEWS)/iqe_channel.lef: $(CHANNEL_BUILD)/eco/eco.odb $(FLOW_LIB)/abstract.tcl $(FLOW_LIB)/cover.tcl
	$(call run_pnr,$(FLOW_LIB)/abstract.tcl,$(CHANNEL_VIEWS)/abstract.log,$(iqe_channel_ENV) VIEW_STAGE=eco)

$(CHANNEL_VIEWS)/iqe_channel_%.lib: $(CHANNEL_BUILD)/eco/iqe_channel_%.spef $(FLOW_LIB)/views.tcl $(iqe_channel_SDC)
	$(call run_pnr,$(FLOW_LIB)/views.tcl,$(CHANNEL_VIEWS)/views_$*.log,\
	  $(iqe_channel_ENV) VIEW_STAGE=eco VIEW_MODE=func VIEW_CORNER=$* VIEW_RESETS="$(iqe_channel_RESETS)" \
	  VIEW_LIBS="$(iqe_channel_LIBS_$(shell echo $* | tr a-z A-Z))")
	@tail -2 $(CHANNEL_VIEWS)/views_$*.log

# The shorter stem makes this rule, not the one above, build the shift views
$(CHANNEL_VIEWS)/iqe_channel_shift_%.lib: $(CHANNEL_BUILD)/eco/iqe_channel_%.spef $(FLOW_LIB)/views.tcl $(iqe_channel_SDC)
	$(call run_pnr,$(FLOW_LIB)/views.tcl,$(CHANNEL_VIEWS)/views_shift_$*.log,\
	  $(iqe_channel_ENV) VIEW_STAGE=eco VIEW_MODE=shift VIEW_CORNER=$* VIEW_RESETS="$(iqe_channel_RESETS)" \
	  VIEW_LIBS="$(iqe_channel_LIBS_$(shell echo $* | tr a-z A-Z))")
	@tail -2 $(CHANNEL_VIEWS)/views_shift_$*.log

CHANNEL_VIEW_LIBS := $(foreach corner,$(CHANNEL_VIEW_CORNERS),$(CHANNEL_VIEWS)/iqe_channel_$(corner).lib) \
  $(foreach corner,$(CHANNEL_VIEW_CORNERS),$(CHANNEL_VIEWS)/iqe_channel_shift_$(corner).lib)

# Hand-off to the top level
CHANNEL_HANDOFF := build/handoff/iqe_channel
CHANNEL_HANDOFF_FILES := $(CHANNEL_GDS) $(CHANNEL_VIEWS)/iqe_channel.lef $(CHANNEL_VIEW_LIBS) \
  $(CHANNEL_BUILD)/eco/iqe_channel.v \
  $(foreach corner,slow fast,$(CHANNEL_BUILD)/eco/iqe_channel_$(corner).spef) \
  $(foreach mode,func shift,$(CHANNEL_BUILD)/eco/iqe_channel_$(mode).sdc)

# Pictures of the placed and routed partition
$(CHANNEL_BUILD)/place/place.png: $(CHANNEL_BUILD)/place/place.def $(FLOW_LIB)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ FLOW_LEFS="$(iqe_channel_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit $(FLOW_LIB)/picture.tcl > $(CHANNEL_BUILD)/place/picture.log 2>&1

$(CHANNEL_BUILD)/eco/eco.png: $(CHANNEL_BUILD)/eco/eco.def $(FLOW_LIB)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=1 FLOW_LEFS="$(iqe_channel_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit $(FLOW_LIB)/picture.tcl > $(CHANNEL_BUILD)/eco/picture.log 2>&1

# Global routing of the placed partition, for its congestion
$(CHANNEL_BUILD)/place/congestion.log: $(CHANNEL_BUILD)/place/place.odb $(FLOW_LIB)/congestion.tcl
	$(call run_pnr,$(FLOW_LIB)/congestion.tcl,$@,$(iqe_channel_ENV))
	@grep -E "GRT-9038|Total  " $@ | tail -2

# Floorplan and scan check, on global placement unless told otherwise
CHECK_FLOORPLAN_DEF ?= $(CHANNEL_BUILD)/global/global.def

.PHONY: synth-channel floorplan-channel place-channel cts-channel route-channel report-channel gds-channel \
  eco-channel views-channel handoff-channel picture-channel congestion-channel ci-channel check-floorplan-channel equiv-channel

synth-channel: $(CHANNEL_BUILD)/synth/iqe_channel.v
floorplan-channel: $(CHANNEL_BUILD)/floorplan/floorplan.odb
place-channel: $(CHANNEL_BUILD)/place/place.odb
	@cat $(CHANNEL_BUILD)/place/summary.txt
cts-channel: $(CHANNEL_BUILD)/cts/cts.odb
	@cat $(CHANNEL_BUILD)/cts/summary.txt
route-channel: $(CHANNEL_BUILD)/route/route.odb
eco-channel: $(CHANNEL_BUILD)/eco/eco.odb
report-channel: $(CHANNEL_BUILD)/report/summary.txt
	@cat $<
gds-channel: $(CHANNEL_GDS)
views-channel: $(CHANNEL_VIEWS)/iqe_channel.lef $(CHANNEL_VIEW_LIBS)
handoff-channel: $(CHANNEL_HANDOFF_FILES)
	@mkdir -p $(CHANNEL_HANDOFF)
	cp $^ $(CHANNEL_HANDOFF)/
	@echo "handoff: $(CHANNEL_HANDOFF), $(words $^) files"
picture-channel: $(CHANNEL_BUILD)/place/place.png $(CHANNEL_BUILD)/eco/eco.png
congestion-channel: $(CHANNEL_BUILD)/place/congestion.log

check-floorplan-channel: $(CHECK_FLOORPLAN_DEF)
	tclsh scripts/check_floorplan.tcl --def $(CHECK_FLOORPLAN_DEF) \
	  $(foreach lef,$(iqe_channel_LEFS),--lef $(lef)) --setup flow/iqe_channel/setup.tcl \
	  --floorplan flow/iqe_channel/floorplan.tcl --scan flow/iqe_channel/scan.tcl $(CHECK_FLOORPLAN_OPTIONS)

equiv-channel: $(CHANNEL_BUILD)/equiv/passed

# The flow through global placement, which stops on an unconstrained end,
# a constraint that matches nothing, an illegal placement or a supply pin
# left open
ci-channel: $(CHANNEL_BUILD)/global/global.odb

# Worst setup paths by group at the slow corner, on the placed, the tree or the final stage
define channel_path_groups
$$(CHANNEL_BUILD)/$(1)/path_groups.txt: $$(CHANNEL_BUILD)/$(1)/$(1).odb $$(FLOW_LIB)/path_groups.tcl
	$$(call run_pnr,$$(FLOW_LIB)/path_groups.tcl,$$(CHANNEL_BUILD)/$(1)/path_groups.log,$$(iqe_channel_ENV) GROUPS_STAGE=$(1))
	@cat $$@
endef
$(foreach stage,place cts eco,$(eval $(call channel_path_groups,$(stage))))
