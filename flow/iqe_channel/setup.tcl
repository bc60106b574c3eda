# Channel layout setup

# Wires
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set signal_layers Metal2-Metal5

# Cut resistance of the stages before routing
# The platform's, as at the top level, while extraction and the ECO take the
# kit's. With the kit's the channel's setup came out 0.16 ns better, but its
# tree 0.2 ns longer, and its statistics outputs as much later: the top level's
# repair then buffered their wires into the band above the bottom partitions,
# where the router could no longer close.
set estimate_cuts platform

# Cut resistance of clock nets before routing
set estimate_clock_cuts platform
set clock_ports {core_clk sample_clk}
set clock_tree_masters {^sg13g2_(buf_[0-9]+|slgcp_1)$}

# Cells
# Clock gates come only from the RTL, and the channel has no use for
# three-state drivers or signal holders.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set site CoreSite

# Scan flop for each plain flop, of the same drive
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Extraction
# The kit's rules are nominal. The slow and fast corners take the
# capacitance 12% higher and lower, the spread of the kit's other rule sets.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
