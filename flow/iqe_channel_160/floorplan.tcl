# Channel floorplan of the 160 MHz grade

# Keep the released partition's outline
# The grade's synthesis is 1.5% larger, which at 52% would widen the core by 7.68 um. The top level places the
# partition in the same slot as the 137.5 MHz grade's, so the core keeps its width of 1,148.16 um and starts a
# little above 52%.
set fixed_core_width 1148.16

# The 137.5 MHz grade's macro stack, bands, pins and grid
source flow/iqe_channel/floorplan.tcl
