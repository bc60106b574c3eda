# Sorgue-IQE top level as a rectangle, functional mode

# Clocks
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
create_clock -name sample_clk -period 32.552 [get_ports sample_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.65 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk sample_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk sample_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold test mode and scan shift off, so that synchronizers and clock gates work as in the field
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rx_i[*] rx_q[*] rx_valid[*] sample_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] core_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports tap_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode scan_in[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.010 [get_ports {tap_valid tap_first tap_last tap_data[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# Design limits
# Every net keeps to the kit's fanout limit of 8, as the sign-off holds it, clock nets included.
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Sample inputs
set outside [at_mean_arrival sample_clk]
set rx_ports [get_ports {rx_i[*] rx_q[*] rx_valid[*]}]
set_input_delay {*}$outside -max 13.0 $rx_ports
set_input_delay {*}$outside -min 0.0 $rx_ports

# Register port
set outside [at_mean_arrival core_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 4.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 4.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Tap link
set tap_inputs [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_first tap_last tap_data[*]}]
set_input_delay {*}$outside -max 2.6 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max 2.6 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

# Scan chains
# Outside shift the chains carry nothing, yet their ports keep the partitions' own 2.0 ns on core_clk, so that every
# chain's first and last flop stays timed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 2.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 2.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Crossings
# The only paths between the clocks belong to the chain that starts on the sample registers: from its scan input into
# the first of them, and out of the last through its lockup latch. They carry data only in shift, where both clocks
# come from one source, so here each keeps the bound of a crossing, one core cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk] 7.0
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
# The lockup latch's bound, as above.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk] 7.0
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Resets
set reset_ports [get_ports {core_rst_n sample_rst_n}]
# The resets have no clock, because they are asserted asynchronously and released through synchronizers. Their
# release must reach every synchronizer of the block within 5.0 ns of the port. The partition's view checks the
# release at its reset pins with the whole path on from there to its synchronizers, so this bound holds the whole
# path. The top level's own part of it, 3.0 ns from the ports to the partitions' pins, is held by flat timing.
set_max_delay -ignore_clock_latency -from $reset_ports 5.0
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $reset_ports
