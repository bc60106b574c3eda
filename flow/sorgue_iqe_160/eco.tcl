# Top-level ECO of the 160 MHz grade

# Trunk branches on the extracted wires
# The tree stage pads the trunk's branches to one arrival on estimated wires. Routed, the bottom band's and channel
# 2's port branches come later than the region's, as their leaf trees run in the narrow bands under and beside the
# partitions. Before any other change their pads take the drives that bring each branch's mean register arrival on
# the extraction to the region's.
set trunk_taps {region clock_region bottom clock_bottom_driver port2 clock_port2_driver}
set trunk_reference region
set trunk_pad sg13g2_buf_4
set trunk_pad_drives {1 2 4 8}
set trunk_moves 4
set trunk_tolerance 0.015

# Register clock balance
# After setup repair the register arrivals are evened out on the extracted wires, by the drive of the tree buffers
# and by pads, toward a window of 0.15 ns centred between the extremes. The window leaves room under the aim of
# 0.20 ns for the wires that the changed buffers get when they are routed again. A move keeps setup over the lower of
# the floor and its value when the pass starts, hold at the fast corner over the lower of 0.03 ns and its value
# before the move, and every changed clock edge within the tree's slew aim. No clock move touches a buffer whose
# input net has over 500 um of wire: the nets of a changed buffer are routed again, and a long clock net comes out
# of that with other delays, by more than the window leaves room for.
set balance_width 0.15
set balance_setup_floor 0.20
set balance_hold_floor 0.03
set balance_range_give 0.003
set balance_buffer_names clkbuf_*
set balance_gates {^sg13g2_slgcp_}
set balance_levels 4
set balance_drives {2 4 8 16}
set balance_pad sg13g2_buf_4
set balance_pad_delay 0.12
set balance_slew 0.20
set balance_moves 400
set balance_wire_guard 500

# Setup by the clocks of capture and launch registers
# At 6.25 ns setup repair leaves some of the solver's and the register port's paths under 0.20 ns, and their capture
# registers are among the earliest of the level. Their clocks come later, and those of the registers that launch
# into them earlier, inside the balanced range, toward 0.20 ns of setup, which leaves room for the routing of the
# changes. Balance and setup take two rounds, since each gives the other room.
set skew_setup_target 0.20
set skew_hold_floor 0.03
set skew_endpoints 12
set balance_rounds 2

# Setup on the final extraction
# Routing the nets that the repairs and the balance changed costs the worst paths part of their setup, so rounds on
# the extracted layout repair toward 0.20 ns, over the flat margin of 0.15 ns, with the same guard on clock moves.
set touch_setup_target 0.20
set touch_rounds 2
set touch_wire_guard 500

# The 137.5 MHz grade's ECO
source flow/sorgue_iqe/eco.tcl
