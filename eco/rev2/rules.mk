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
REV2_SYNTH_ENV = SYNTH_TOP=sorgue_iqe SYNTH_FILELISTS="$(REV2_FILELISTS)" SYNTH_LIBS="$(sorgue_iqe_LIBS_SLOW)" \
  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF)" SYNTH_SDC=$(sorgue_iqe_SDC_FUNC) SYNTH_RESETS="$(sorgue_iqe_RESETS)"

$(REV2_BUILD)/synth/inputs.md5: $(REV2_SOURCE)/applied $(TOP_PARTITION_SLOW) FORCE
	$(call stamp,$@,$(REV2_PATCHES) $(sorgue_iqe_SOURCES) $(sorgue_iqe_SDC_FUNC) $(TOP_PARTITION_SLOW) tools/synth.tcl)

$(REV2_BUILD)/synth/sorgue_iqe.v: $(REV2_BUILD)/synth/inputs.md5
	$(call run_synth,$(REV2_BUILD)/synth,$(REV2_SYNTH_ENV))

.PHONY: synth-rev2
synth-rev2: $(REV2_BUILD)/synth/sorgue_iqe.v
