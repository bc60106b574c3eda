# Channel constraints of the 160 MHz grade, scan shift

# Clocks
# The tester drives both clock ports from one 25 MHz source in shift, so the
# two clocks are synchronous here and the chain that crosses between them is
# timed like any other path.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.65 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk sample_clk}]
# The top level's two trees bring core_clk to a partition's pin up to 0.42 ns
# after sample_clk at the slow corner, which the hold of paths from
# sample_clk to core_clk must cover inside the partition.
set_clock_uncertainty -hold 0.50 -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Hold scan shift and test mode on, so that every flop loads its scan input,
# the clock gates are open and the resets come from the pins
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/iqe_channel_160/common.sdc

# Scan ports
# The tester's 10.0 ns at the top level's pins, and up to 1.0 ns of the top
# level's buffer and wire to the partition
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 11.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 11.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# In test mode the reset pins reach every flop through the synchronizers'
# bypass, while the tester holds them still. The channel's part of the
# block's 10.0 ns bound in shift is 7.0 ns, and the top level's, from its
# ports to these pins, the other 3.0 ns.
set resets [get_ports {core_rst_n sample_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -from $resets
# The tester changes a reset only between shift sequences, so it has no hold
# relation to either clock.
set_false_path -hold -from $resets
