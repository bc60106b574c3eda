# Top-level clock tree settings of the 160 MHz grade

# The 137.5 MHz grade's tree cells, leaves, trunk and repair margins
source flow/sorgue_iqe/cts.tcl

# Memory clocks
# Each memory's clock is taken from the tree a planned 0.30 ns before its read registers' mean arrival, as in the
# channel, from a net within 400 um of its pin.
set memory_clock_lead 0.30
set memory_clock_reach 400
set memory_clock_wire_ns 0.0003
set memory_clock_tries 12
source flow/lib/memory_clocks.tcl
