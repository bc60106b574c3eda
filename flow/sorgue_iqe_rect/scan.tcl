# Top-level scan settings of the rectangle

# The same as the released top level's
source flow/sorgue_iqe/scan.tcl
