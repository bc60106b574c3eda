# Top-level layout setup of the 160 MHz grade

# The 137.5 MHz grade's wires, cells, extraction and reset procedure
source flow/sorgue_iqe/setup.tcl

# Reset bound
# The grade's bound of 4.8 ns fits with the measured spread between synchronizers and the uncertainty in the 6.25 ns
# period, and the top level's part of it is 2.8 ns.
set reset_top_part 2.8
set reset_bound {func 4.8 shift 10.0}
