# Top-level placement settings of the 160 MHz grade

# The 137.5 MHz grade's repair margins
source flow/sorgue_iqe/place.tcl

# Density
# At the released 0.62 the timing-driven placement of the grade's netlist left 18,851 tracks of overflow and
# -1.66 ns at global routing, against 4,232 to 6,303 tracks and -0.14 to +0.03 ns at densities from 0.64 to 0.75.
# 0.66 gave the least overflow of those.
set place_density 0.66
