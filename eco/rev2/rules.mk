# Revision 2 of the top level

REV2_BUILD := build/sorgue_iqe_rev2
REV2_SOURCE := $(REV2_BUILD)/source
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/tb.patch
REV2_LISTS := $(REV2_SOURCE)/lists

# Patched copies of the sources
# Every revision 2 target starts here, so a clean checkout makes the copies first. The copies are made again
# when a patch or any source under rtl/ or tb/ changes.
$(REV2_BUILD)/patch.md5: FORCE
	$(call stamp,$@,$(REV2_PATCHES) eco/rev2/apply.sh $(sort $(shell find rtl tb -type f)))

$(REV2_SOURCE)/applied: $(REV2_BUILD)/patch.md5
	eco/rev2/apply.sh $(REV2_SOURCE) $(REV2_PATCHES)
	@touch $@

.PHONY: patch-rev2
patch-rev2: $(REV2_SOURCE)/applied

# Synthesis of the patched RTL with the top level's own script, for the equivalence of the final netlist
REV2_FILELISTS := $(REV2_LISTS)/rtl_common_files.f $(REV2_LISTS)/rtl_top_solver_files.f $(REV2_LISTS)/rtl_top_files.f
# Revision 2's own rules belong to the released top level: with GRADE=160 or DERIVATIVE=rect the top level's names
# and constraints are the grade's or the derivative's, and these rules would write their netlists into revision 2's
# folder
ifeq ($(GRADE)$(DERIVATIVE),)
REV2_SYNTH_ENV = SYNTH_TOP=sorgue_iqe SYNTH_FILELISTS="$(REV2_FILELISTS)" SYNTH_LIBS="$(sorgue_iqe_LIBS_SLOW)" \
  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF)" SYNTH_SDC=$(sorgue_iqe_SDC_FUNC) SYNTH_RESETS="$(sorgue_iqe_RESETS)"

$(REV2_BUILD)/synth/inputs.md5: $(REV2_SOURCE)/applied $(TOP_PARTITION_SLOW) FORCE
	$(call stamp,$@,eco/rev2/rtl.patch $(sorgue_iqe_SOURCES) $(sorgue_iqe_SDC_FUNC) $(TOP_PARTITION_SLOW) tools/synth.tcl)

$(REV2_BUILD)/synth/sorgue_iqe.v: $(REV2_BUILD)/synth/inputs.md5
	$(call run_synth,$(REV2_BUILD)/synth,$(REV2_SYNTH_ENV))

.PHONY: synth-rev2
synth-rev2: $(REV2_BUILD)/synth/sorgue_iqe.v

# Terms of revision 1's netlist that the cell list reuses, each proved equal to its expression
REV2_TERMS_LIB := $(TOP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(REV2_BUILD)/terms/passed: $(TOP_BUILD)/eco/sorgue_iqe.v eco/rev2/terms.py
	@rm -f $@
	$(FLOW_PYTHON) eco/rev2/terms.py --netlist $< --liberty $(REV2_TERMS_LIB) --out $(REV2_BUILD)/terms
	@touch $@

.PHONY: terms-rev2 search-rev2
terms-rev2: $(REV2_BUILD)/terms/passed

# The search that found those nets, by random simulation of the netlist; it prints candidates and proves nothing
search-rev2: $(TOP_BUILD)/eco/sorgue_iqe.v
	cd eco/rev2 && $(FLOW_PYTHON) search.py --netlist ../../$< --liberty $(REV2_TERMS_LIB)

# Spare cells connected on revision 1's final database, and the touched endpoints timed before routing
REV2_ENV = $(TOP_ENV) FLOW_BUILD=$(REV2_BUILD) REV2_START_ODB=$(TOP_BUILD)/eco/eco.odb

$(REV2_BUILD)/edit/inputs.md5: $(TOP_BUILD)/eco/eco.odb $(REV2_BUILD)/terms/passed FORCE
	$(call stamp,$@,$(TOP_BUILD)/eco/eco.odb $(TOP_BUILD)/eco/sorgue_iqe.spef $(sorgue_iqe_SDC) $(FLOW_LIB)/setup.tcl \
	  flow/sorgue_iqe/setup.tcl eco/rev2/cells.tcl eco/rev2/edit.tcl)

$(REV2_BUILD)/edit/edit.odb: $(REV2_BUILD)/edit/inputs.md5
	$(call run_pnr,eco/rev2/edit.tcl,$(REV2_BUILD)/edit/edit.log,$(REV2_ENV))
	@grep -E "^edit: .*(touched|margins)" $(REV2_BUILD)/edit/edit.log

.PHONY: edit-rev2
edit-rev2: $(REV2_BUILD)/edit/edit.odb

# The touched nets routed alone, in a session where every other wire is fixed
$(REV2_BUILD)/route/route.def: $(REV2_BUILD)/edit/edit.odb eco/rev2/route.tcl
	$(call run_pnr,eco/rev2/route.tcl,$(REV2_BUILD)/route/route.log,$(REV2_ENV))
	@grep -E "^route: .*(held|markers)" $(REV2_BUILD)/route/route.log

# Their wires spliced into the edited layout
$(REV2_BUILD)/route/spliced.def: $(REV2_BUILD)/route/route.def eco/rev2/splice.py
	$(FLOW_PYTHON) eco/rev2/splice.py --edited $(REV2_BUILD)/edit/edit.def --routed $< \
	  --touched $(REV2_BUILD)/edit/touched.txt --out $@ | tail -1

.PHONY: route-rev2
route-rev2: $(REV2_BUILD)/route/spliced.def

# Final layout: wire and antenna checks, netlist, extraction at each corner, timing and the modes' constraints
$(REV2_BUILD)/eco/eco.odb: $(REV2_BUILD)/route/spliced.def eco/rev2/finish.tcl $(sorgue_iqe_SDC)
	$(call run_pnr,eco/rev2/finish.tcl,$(REV2_BUILD)/eco/eco.log,$(REV2_ENV))
	@grep -E "^(finish|timing):" $(REV2_BUILD)/eco/eco.log

$(REV2_BUILD)/eco/eco.def $(REV2_BUILD)/eco/sorgue_iqe.v: $(REV2_BUILD)/eco/eco.odb ;

.PHONY: eco-rev2
eco-rev2: $(REV2_BUILD)/eco/eco.odb

# Stream of revision 2, with the same cells, memories and partition stream as revision 1
REV2_GDS := $(REV2_BUILD)/gds/sorgue_iqe.gds

$(REV2_GDS): $(REV2_BUILD)/eco/eco.def $(FLOW_LIB)/gds.py $(TOP_CHANNEL_GDS)
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) $(FLOW_LIB)/gds.py --def $< --top sorgue_iqe --out $@ \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(foreach lef,$(sorgue_iqe_LEFS),--lef $(lef)) --gds $(TOP_CHANNEL_GDS) \
	  --gds $(TOP_REFS)/sg13g2_sram/gds/$(TOP_MEMORY).gds \
	  --gds $(TOP_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $(dir $@)gds.log 2>&1 || (tail -5 $(dir $@)gds.log; false)
	@tail -1 $(dir $@)gds.log

# Hand-off views of revision 2 from its final database, as for revision 1
REV2_VIEWS := $(REV2_BUILD)/views

$(REV2_VIEWS)/sorgue_iqe.lef: $(REV2_BUILD)/eco/eco.odb flow/sorgue_iqe/abstract.tcl $(FLOW_LIB)/cover.tcl
	$(call run_pnr,flow/sorgue_iqe/abstract.tcl,$(REV2_VIEWS)/abstract.log,$(REV2_ENV))
	@grep "^abstract:" $(REV2_VIEWS)/abstract.log | tail -2

$(REV2_VIEWS)/sorgue_iqe_%.lib: $(REV2_BUILD)/eco/eco.odb $(FLOW_LIB)/views.tcl $(sorgue_iqe_SDC)
	$(call run_pnr,$(FLOW_LIB)/views.tcl,$(REV2_VIEWS)/views_$*.log,\
	  $(REV2_ENV) VIEW_STAGE=eco VIEW_MODE=func VIEW_CORNER=$* VIEW_RESETS="$(sorgue_iqe_RESETS)" \
	  VIEW_LIBS="$(sorgue_iqe_LIBS_$(shell echo $* | tr a-z A-Z))")
	@tail -2 $(REV2_VIEWS)/views_$*.log

# Picture of revision 2's routed layout
$(REV2_BUILD)/eco/eco.png: $(REV2_BUILD)/eco/eco.odb flow/sorgue_iqe/picture.tcl
	PICTURE_DEF=$(REV2_BUILD)/eco/eco.def PICTURE_PNG=$@ PICTURE_LAYER=TopMetal1 FLOW_LEFS="$(sorgue_iqe_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/sorgue_iqe/picture.tcl > $(REV2_BUILD)/eco/picture.log 2>&1

# Picture of the change: the touched nets' wires by layer, the used spares and the rewired gates
REV2_MARKED := $(shell sed -n 's/^  \(spare_[a-z0-9_]*\) .*/\1/p' eco/rev2/cells.tcl) \
  $(shell sed -n 's/^  \(_[0-9]*_\) .*/\1/p' eco/rev2/cells.tcl)

$(REV2_BUILD)/eco/change.png: $(REV2_BUILD)/eco/eco.odb eco/rev2/picture.py eco/rev2/cells.tcl
	$(FLOW_PYTHON) eco/rev2/picture.py --def $(REV2_BUILD)/eco/eco.def --touched $(REV2_BUILD)/edit/touched.txt \
	  --cells $(REV2_MARKED) --out $@

REV2_HANDOFF := build/handoff/sorgue_iqe_rev2
REV2_HANDOFF_FILES := $(REV2_GDS) $(REV2_VIEWS)/sorgue_iqe.lef \
  $(foreach corner,slow fast typ,$(REV2_VIEWS)/sorgue_iqe_$(corner).lib) \
  $(REV2_BUILD)/eco/sorgue_iqe.v $(foreach corner,slow fast,$(REV2_BUILD)/eco/sorgue_iqe_$(corner).spef) \
  $(foreach mode,func shift,$(REV2_BUILD)/eco/sorgue_iqe_$(mode).sdc)

.PHONY: gds-rev2 views-rev2 layout-rev2 handoff-rev2 signoff-rev2
gds-rev2: $(REV2_GDS)
views-rev2: $(REV2_VIEWS)/sorgue_iqe.lef $(foreach corner,slow fast typ,$(REV2_VIEWS)/sorgue_iqe_$(corner).lib)

# Revision 2 from its patches to its final database, stream, views and picture
layout-rev2:
	$(MAKE) --no-print-directory patch-rev2 synth-rev2 eco-rev2 gds-rev2 views-rev2 $(REV2_BUILD)/eco/eco.png \
	  $(REV2_BUILD)/eco/change.png

handoff-rev2: $(REV2_HANDOFF_FILES)
	@mkdir -p $(REV2_HANDOFF)
	cp $^ $(REV2_HANDOFF)/
	@echo "handoff: $(REV2_HANDOFF), $(words $^) files"

# Revision 2's sign-off, with its figures written to runs/signoff.csv
signoff-rev2: $(REV2_SOURCE)/applied
	$(call SIGNOFF_LOAD,sorgue_iqe_rev2) signoff run signoff/sorgue_iqe_rev2.toml $(SIGNOFF_FLAGS) \
	  --out build/signoff/sorgue_iqe_rev2 -j $(SIGNOFF_JOBS)
endif

# The 160 MHz grade and the rectangle derivative build the top level from revision 2's patched copies
ifneq ($(GRADE)$(DERIVATIVE),)
sorgue_iqe_FILELISTS := $(REV2_FILELISTS)
$(TOP_BUILD)/synth/inputs.md5: $(REV2_SOURCE)/applied
endif
