# Sorgue-IQE top level as a rectangle, scan shift

# Clocks
# The tester drives both clock ports from one 25 MHz source in shift, so the two clocks are synchronous here and the
# lockup latches between domains are timed like any other path.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.65 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk sample_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk sample_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold test mode and scan enable high, so that resets come from the pins, clock gates are open and chains shift
set_case_analysis 1 [get_ports {test_mode scan_en}]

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

# Scan chains
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Functional ports at their functional budgets
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 4.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 4.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs
set tap_inputs [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_first tap_last tap_data[*]}]
set_input_delay {*}$outside -max 2.6 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max 2.6 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs
set outside [at_mean_arrival sample_clk]
set rx_ports [get_ports {rx_i[*] rx_q[*] rx_valid[*]}]
set_input_delay {*}$outside -max 13.0 $rx_ports
set_input_delay {*}$outside -min 0.0 $rx_ports

# Resets
set reset_ports [get_ports {core_rst_n sample_rst_n}]
# With test mode high the reset pins reach every flop of the block straight, across the whole die, and the tester
# holds them still while it shifts. Bound their spread to 10.0 ns, a quarter of the shift period. The partition's
# view is a model of the functional mode, so inside the partitions the partition's own constraints and flat timing
# hold this bound, and flat timing the top level's own part of 3.0 ns to the partitions' pins.
set_max_delay -ignore_clock_latency -from $reset_ports 10.0
# The tester changes a reset only between shift sequences, so it has no hold relation to either clock.
set_false_path -hold -from $reset_ports
