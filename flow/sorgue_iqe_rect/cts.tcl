# Top-level clock tree settings of the rectangle

# The released top level's tree cells, leaves, trunk and repair margins
source flow/sorgue_iqe/cts.tcl
