# Top-level pdn settings of the 160 MHz grade

# The same as the 137.5 MHz grade's
source flow/sorgue_iqe/pdn.tcl
