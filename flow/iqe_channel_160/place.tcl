# Channel place settings of the 160 MHz grade

# The same as the 137.5 MHz grade's
source flow/iqe_channel/place.tcl
