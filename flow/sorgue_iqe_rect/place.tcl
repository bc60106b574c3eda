# Top-level placement settings of the rectangle

# The released top level's density and repair margins
source flow/sorgue_iqe/place.tcl
