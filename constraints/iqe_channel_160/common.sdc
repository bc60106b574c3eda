# Channel constraints of the 160 MHz grade, both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Inputs come from the top level's link registers and port buffers, the
# clocks from leaves of its trees.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk sample_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n sample_rst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rx_i[*] rx_q[*] rx_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cfg_* stat_req stat_addr[*]}]
# The statistics and status outputs drive the top level's wires across the
# die to its statistics reader, which reached 0.29 pF when routed. Scan
# outputs reach 0.20 pF to the next partition or port.
set_load 0.30 [get_ports {sts_* stat_ack stat_rdata[*] stat_count[*]}]
set_load 0.20 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Core interface: configuration, status and statistics
# Both ends are registered. The top level keeps 2.0 ns of the period for
# its own register and wire, and the channel the rest. On the grade's top
# level the wires took at most 1.40 ns to the statistics request and address
# and 1.39 ns from the outputs, but 2.44 ns to cfg_enable and cfg_period,
# which run from the register port across the die, so those two keep 2.6 ns.
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {cfg_hold cfg_restart stat_req stat_addr[*]}]
set far_inputs [get_ports {cfg_enable cfg_period[*]}]
set core_outputs [get_ports {sts_done sts_frames[*] sts_grid_span[*] sts_max_cycles[*] stat_ack stat_rdata[*] stat_count[*]}]
set_input_delay {*}$outside -max 2.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_input_delay {*}$outside -max 2.6 $far_inputs
set_input_delay {*}$outside -min 0.0 $far_inputs
set_output_delay {*}$outside -max 2.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Sample interface: samples from the top level's registers at the pins
set outside [at_mean_arrival sample_clk]
set sample_inputs [get_ports {rx_i[*] rx_q[*] rx_valid}]
set_input_delay {*}$outside -max 2.0 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

