# Channel constraints of the 160 MHz grade, functional mode

# Clocks
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name sample_clk -period 32.552 [get_ports sample_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.65 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk sample_clk}]

# Hold scan shift and test mode off, so that the clock gates and the reset
# synchronizers work as in the field
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/iqe_channel_160/common.sdc

# Scan ports
# Outside shift the chains carry nothing, yet their ports keep the core
# interface's 2.0 ns, as the top level's own do, so that every chain's first
# and last flop stays timed.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Crossings between core_clk and sample_clk
# Outside the capture macro only the request and acknowledge levels, into
# their two-flop synchronizers, and the grid index, read two core cycles
# after the synchronized acknowledge, cross. Bound each to one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Resets
# Both resets are asserted asynchronously and released through the
# synchronizers. The channel's part of the grade's 4.8 ns reset bound runs
# from its pins to the synchronizers, 2.0 ns, and the top level's, from its
# ports to these pins, the other 2.8 ns.
set resets [get_ports {core_rst_n sample_rst_n}]
set_max_delay 2.0 -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $resets
