# Top-level layout setup of the rectangle

# The released top level's wires, cells, extraction and reset procedure
source flow/sorgue_iqe/setup.tcl

# Long nets of the core clock's trunk, along the arm and up and down the column, and the sample clock's feeds
set trunk_net_pattern {^clock_(root|repeater|arm_left|arm_right|bottom|feed01|feed23|sample[0-9])_net$}
