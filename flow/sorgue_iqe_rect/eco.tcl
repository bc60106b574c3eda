# Top-level ECO of the rectangle

# The released top level's ECO
source flow/sorgue_iqe/eco.tcl
