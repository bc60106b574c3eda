# Block flow stages
#
# A block's rules.mk sets NAME_TOP, NAME_FILELISTS, NAME_SDC, NAME_LIBS,
# NAME_LEFS, NAME_CLOCKS and NAME_RESETS, then calls
# $(eval $(call block_flow,NAME,BUILD_FOLDER,FLOW_FOLDER)), where FLOW_FOLDER
# under flow/ holds the level's settings for its grade.
# Each stage keeps its database and a DEF in a folder of its own, and reruns
# only when the checksum of its inputs changes.

FLOW_LIB := flow/lib
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Write the checksums of $(2) into $(1) when they differ from the last ones
# The new list goes to a file named by the shell's process, because CI's lanes may read one stamp at the same time.
define stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).$$$$.new || { rm -f $(1).$$$$.new; exit 1; }; \
	if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); echo "stage inputs changed: $(1)"; fi
endef

# Flow files $(3) of level $(1) in grade folder $(2): the grade's own, and for another grade than the released one
# also the released level's, which the grade's files source where nothing differs
flow_files = $(foreach file,$(3),flow/$(2)/$(file) $(if $(filter-out $(1),$(2)),flow/$(1)/$(file)))

# Source files named by file lists
filelist_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(1) 2>/dev/null | grep -v '^[+-]' | tr -d ' ')

.PHONY: FORCE
FORCE:

define block_flow
$(1)_BUILD := $(2)
$(1)_SOURCES = $$(call filelist_sources,$$($(1)_FILELISTS))
$(1)_SYNTH_ENV = SYNTH_TOP=$$($(1)_TOP) SYNTH_FILELISTS="$$($(1)_FILELISTS)" \
  SYNTH_LIBS="$$($(1)_LIBS_SLOW)" SYNTH_LEFS="$$($(1)_LEFS)" SYNTH_SDC=$$($(1)_SDC_FUNC) \
  SYNTH_RESETS="$$($(1)_RESETS)"
$(1)_ENV = FLOW_BLOCK=$(3) FLOW_BUILD=$(2) FLOW_TOP=$$($(1)_TOP) \
  FLOW_LIBS_SLOW="$$($(1)_LIBS_SLOW)" FLOW_LIBS_FAST="$$($(1)_LIBS_FAST)" \
  FLOW_LEFS="$$($(1)_LEFS)" FLOW_SDC_FUNC=$$($(1)_SDC_FUNC) FLOW_SDC_SHIFT=$$($(1)_SDC_SHIFT)

# Synthesis
$(2)/synth/inputs.md5: FORCE
	$$(call stamp,$$@,$$($(1)_FILELISTS) $$($(1)_SOURCES) $$(sort $$($(1)_SDC) $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)) tools/synth.tcl)

$(2)/synth/$$($(1)_TOP).v: $(2)/synth/inputs.md5
	$$(call run_synth,$(2)/synth,$$($(1)_SYNTH_ENV))

# Floorplan: outline, macros, pins and power grid
$(2)/floorplan/inputs.md5: $(2)/synth/$$($(1)_TOP).v FORCE
	$$(call stamp,$$@,$$< $$(sort $$($(1)_SDC) $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/floorplan.tcl $$(call flow_files,$(1),$(3),setup.tcl floorplan.tcl))

$(2)/floorplan/floorplan.odb: $(2)/floorplan/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/floorplan.tcl,$(2)/floorplan/floorplan.log,$$($(1)_ENV))

# Scan flops in place of plain flops
$(2)/scan/inputs.md5: $(2)/floorplan/floorplan.odb FORCE
	$$(call stamp,$$@,$$< $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/scan_swap.tcl $$(call flow_files,$(1),$(3),setup.tcl scan.tcl))

$(2)/scan/scan.odb: $(2)/scan/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/scan_swap.tcl,$(2)/scan/scan.log,$$($(1)_ENV))

# First global placement and scan chains by location
$(2)/global/inputs.md5: $(2)/scan/scan.odb FORCE
	$$(call stamp,$$@,$$< $$(sort $$($(1)_SDC) $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/global_place.tcl $(FLOW_LIB)/scan_stitch.tcl $$(call flow_files,$(1),$(3),setup.tcl scan.tcl place.tcl))

$(2)/global/global.odb: $(2)/global/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/global_place.tcl,$(2)/global/global.log,$$($(1)_ENV))

# Timing-driven placement, repair and detailed placement
$(2)/place/inputs.md5: $(2)/global/global.odb FORCE
	$$(call stamp,$$@,$$< $$(sort $$($(1)_SDC) $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/place.tcl $(FLOW_LIB)/spares.tcl $$(call flow_files,$(1),$(3),setup.tcl place.tcl))

$(2)/place/place.odb: $(2)/place/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/place.tcl,$(2)/place/place.log,$$($(1)_ENV))

# Clock trees, port budgets on the tree, and timing and hold repair
$(2)/cts/inputs.md5: $(2)/place/place.odb FORCE
	$$(call stamp,$$@,$$< $$(sort $$($(1)_SDC) $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/memory_clocks.tcl $$(call flow_files,$(1),$(3),setup.tcl scan.tcl cts.tcl) $$(wildcard $$(call flow_files,$(1),$(3),clock_trees.tcl)) tools/layout.tcl)

$(2)/cts/cts.odb: $(2)/cts/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/cts.tcl,$(2)/cts/cts.log,$$($(1)_ENV))

# Global routing, antennas, detailed routing and fill
$(2)/route/inputs.md5: $(2)/cts/cts.odb FORCE
	$$(call stamp,$$@,$$< $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/route.tcl $$(call flow_files,$(1),$(3),setup.tcl route.tcl) tools/layout.tcl)

$(2)/route/route.odb: $(2)/route/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/route.tcl,$(2)/route/route.log,$$($(1)_ENV))

# Timing of the routed layout on extracted parasitics
$(2)/report/inputs.md5: $(2)/route/route.odb FORCE
	$$(call stamp,$$@,$$< $$(sort $$($(1)_SDC) $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)) $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/report.tcl $$(call flow_files,$(1),$(3),setup.tcl))

$(2)/report/summary.txt: $(2)/report/inputs.md5
	$$(call run_pnr,$(FLOW_LIB)/report.tcl,$(2)/report/report.log,$$($(1)_ENV))

# Equivalence of the netlist of global placement against the RTL
$(2)/equiv/inputs.md5: $(2)/global/global.odb FORCE
	$$(call stamp,$$@,$(2)/global/$$($(1)_TOP).v $(2)/synth/$$($(1)_TOP).v $$($(1)_FILELISTS) $$($(1)_SOURCES) $(EQUIV_INPUTS))

$(2)/equiv/passed: $(2)/equiv/inputs.md5
	@rm -f $$@
	EQ_TOP=$$($(1)_TOP) EQ_LIBS="$$($(1)_LIBS_SLOW)" EQ_FILELISTS="$$($(1)_FILELISTS)" \
	EQ_CLOCKS="$$($(1)_CLOCKS)" EQ_RESETS="$$($(1)_EQ_RESETS)" EQ_CONSTANTS="$$($(1)_EQ_CONSTANTS)" \
	EQ_DROP_PORTS="$$($(1)_EQ_DROP_PORTS)" \
	$$(call run_equiv,$(2)/equiv/work,$(2)/global/$$($(1)_TOP).v,$(2)/synth/stages)
	@touch $$@
endef
