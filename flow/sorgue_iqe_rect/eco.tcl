# Top-level ECO of the rectangle

# Register clock balance and setup by the clocks of capture and launch registers
# With the read registers at the memories' pins and the port registers at the edges, setup repair left the solver's
# error register 0.118 ns over, under the flat margin of 0.15 ns, and the extracted register spread near its aim of
# 0.20 ns. The ECO evens out the core clock's register arrivals toward a window of 0.15 ns and then moves the clocks
# of the worst paths' capture registers later and of their launch registers earlier toward 0.20 ns of setup, with
# the same guards and rounds as the 160 MHz grade's (Sorgue-IQE specification, section Layout of the grade).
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
set skew_setup_target 0.20
set skew_hold_floor 0.03
set skew_endpoints 12
set balance_rounds 2

# Setup on the final extraction
# Routing the first repair's and the balance's nets again took the solver's tap data register from 0.208 to
# 0.083 ns, under the flat margin of 0.15 ns. Rounds on the extracted layout repair toward 0.20 ns.
set touch_setup_target 0.20
set touch_rounds 2

# The released top level's ECO
source flow/sorgue_iqe/eco.tcl
