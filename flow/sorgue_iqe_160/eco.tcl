# Top-level ECO of the 160 MHz grade

# Register clock balance
# In run signoff-07 the final extraction put the tap link's output registers 0.26 ns before the register port's read
# data, against the aim of 0.20 ns, and each rebuild of the tree moved the extremes by some 0.05 ns. After setup
# repair the ECO evens out the arrivals on the extracted wires, by the drive of the tree buffers and by pads, toward a
# window of 0.15 ns centred between the extremes, which leaves room for the wires that the changed buffers get when
# they are routed again. A move keeps setup over the lower of the setup target below and its value when the pass
# starts, hold at the fast corner over the lower of the project's 0.03 ns and its value before the move, and every
# changed clock edge within the tree's aim.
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

# Setup by the clocks of capture and launch registers
# Setup repair left the solver's error register, the multiply-accumulate's products and the register port's read
# data under 0.16 ns, with their capture registers among the earliest of the level: the error register's gated
# branch came 0.30 ns before the sequencer that launches into it. Their clocks come later, and those of the registers
# that launch into them earlier, inside the balanced range, toward 0.20 ns of setup, which leaves room for the routing
# of the changes. Balance and setup take two rounds, since each gives the other room.
set skew_setup_target 0.20
set skew_hold_floor 0.03
set skew_endpoints 12
set balance_rounds 2

# Setup on the final extraction
# With release 1.7's netlist the final extraction read -0.050 ns on the reset path from core_rst_n to channel 0's
# pin, whose top-level share is 2.8 ns, and +0.073 ns on the solver's sequencer, under the flat margin of 0.15 ns.
# Rounds on the extracted layout repair toward 0.20 ns, as in the rectangle.
set touch_setup_target 0.20
set touch_rounds 2

# The grade's touch-up rounds repair setup alone: balancing the register clocks again on the final extraction, as the
# L does, took setup from +0.105 to +0.137 ns only, and routing one pad that it put in front of a gated leaf of
# u_link0's request pipeline took two registers 0.35 ns late, for a spread of 0.566 ns.
# In the rounds no clock move touches a buffer whose input net has over 500 um of wire. A leaf of u_link0's request
# pipeline in the bottom band, at the end of its gate's 2,254 um net, took drive 2 in the setup skew of the second
# round; that net was routed again, and the leaf's stage came out at 0.64 ns, two registers 0.41 ns after the
# others and a spread of 0.673 ns.
set touch_wire_guard 500

# The 137.5 MHz grade's ECO
source flow/sorgue_iqe/eco.tcl
