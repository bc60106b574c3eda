# Top-level clock tree settings of the 160 MHz grade

# The 137.5 MHz grade's tree cells, leaves, trunk and repair margins
source flow/sorgue_iqe/cts.tcl

# Memory clocks
# Each memory's clock is taken, through a buffer of its own beside the net's driver, from the tree net that puts it a
# planned 0.30 ns before its read registers' mean arrival, as in the
# channel, from a net within 400 um of its pin.
set memory_clock_lead 0.30
set memory_clock_reach 400
set memory_clock_wire_ns 0.0003
set memory_clock_tries 12
set memory_clock_buffer sg13g2_buf_8
set memory_clock_buffer_delay 0.12
source flow/lib/memory_clocks.tcl

# Tree cells
# With drive 4 allowed, the region's tree hung the solver's sequencer three drive-4 buffers below the point where its
# branch leaves the branches of the gated registers that it launches into. Extracted, with the late and early
# derates on either side, that branch took the launch 0.35 ns after the capture and the solver's paths to -0.08 ns.
# The leaf trees take drive 8 alone: with drive 16 as well, a leaf of drive 16 beside a register drew 78 % of the
# current limit of the rail between their supply pins at 1.25 times peak power, against 70 %.
set tree_buffers {sg13g2_buf_8}
