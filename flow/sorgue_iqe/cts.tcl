# Top-level clock tree settings

# Tree cells
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set tree_cells {^sg13g2_buf_}

# Clock gates and the buffer that each drives
set gate_cell sg13g2_slgcp_1
set gate_buffer sg13g2_buf_8

# Leaves and edges
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf drives at most 8 registers. A leaf may span 100 um,
# twice the mean span of 8 registers; at 50 um most leaves held three or four registers. The constraints set no
# clock slew, and sign-off allows 150 ps at the clock pins at the typical corner, which is about 0.20 ns at the slow
# one. The leaf trees below the trunk's taps keep 0.08 ns of skew each, so that with the taps' balance of about
# 0.02 ns and what extraction moves the register spread stays under its aim of 0.20 ns; the region's tree, with
# 0.20 ns allowed, took 0.124 ns on its own.
set cluster_size 8
set cluster_diameter 100
set clock_slew 0.20
set clock_skew 0.08

# Trunk and padding
# The trunk's cells are the strongest buffer. A pad is a buffer of drive 4, about 0.12 ns at the slow corner before
# the first round measures it. The trim swaps single pads for drive 1 (slower) or 8 (faster), or weakens the head of a
# branch that has no pad to drive 8. Rows stop 5 um short of every block.
set trunk_buffer sg13g2_buf_16
set pad_cell sg13g2_buf_4
set pad_estimate 0.12
set pad_slower sg13g2_buf_1
set head_slower sg13g2_buf_8
set pad_faster sg13g2_buf_8
set halo 5.0

# Memory clock pins, joined to the register tree after it is built
set macro_clock_pins {A_CLK}

# Repair margins
# Hold into the memories' write pins needs margin at both corners.
set setup_margin 0.05
set hold_margin 0.10
