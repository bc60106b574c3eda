# Top-level pdn settings of the 160 MHz grade

# The same as the 137.5 MHz grade's, but for the pair over the clock trunk's centre, which starts at channel 3's
# bottom edge: from the lower arm's top edge its cut stacks would stand in the band's rows at the mouth of the
# channel between channels 0 and 1, where the grade's routes crowd, and detailed routing does not close there.
set trunk_pair_from_band 0
source flow/sorgue_iqe/pdn.tcl
