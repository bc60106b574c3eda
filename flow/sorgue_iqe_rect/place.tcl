# Top-level placement settings of the rectangle

# The released top level's repair margins
source flow/sorgue_iqe/place.tcl

# Density
# The rectangle's region is laid out for 0.62, at which it routes with 8 tracks of overflow.
set place_density 0.62
