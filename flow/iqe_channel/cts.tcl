# Channel clock tree settings

# Tree cells
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set tree_cells {^sg13g2_buf_}

# Clock gates and the buffer that each drives
set gate_cell sg13g2_slgcp_1
set gate_buffer sg13g2_buf_8

# Leaves and edges
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf drives
# at most 8 registers. Sign-off allows 150 ps at the clock pins at the
# typical corner, and the cells' edges are about 1.5 times slower at the
# slow corner, so the tree aims at 0.20 ns there.
# Eight registers span about 50 um at the channel's register density, so a
# leaf may span 100 um. At 50 um most leaves held three or four registers, and
# the tree had twice the buffers and a quarter more power.
set cluster_size 8
set cluster_diameter 100
set clock_slew 0.20
set clock_skew 0.15

# Memory clock pins, joined to the register tree after it is built
set macro_clock_pins {A_CLK B_CLK}

# Repair margins
# Hold into the memories' write pins needs margin at both corners.
set setup_margin 0.05
set hold_margin 0.10
