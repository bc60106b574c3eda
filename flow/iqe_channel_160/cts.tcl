# Channel clock tree settings of the 160 MHz grade

# The 137.5 MHz grade's tree, balance and repair margins
source flow/iqe_channel/cts.tcl

# Memory clocks
# Each memory's clock is taken from the tree a planned 0.30 ns before its read registers' mean arrival, from a net
# within 400 um of its pin. A stub of wire adds about 0.3 ps a micron at the slow corner, which ranks the nets, and
# the twelve nearest are tried on the timer.
set memory_clock_lead 0.30
set memory_clock_reach 400
set memory_clock_wire_ns 0.0003
set memory_clock_tries 12
set memory_clock_buffer sg13g2_buf_8
set memory_clock_buffer_delay 0.12
source flow/lib/memory_clocks.tcl
