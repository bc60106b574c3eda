# Top-level layout setup

# Wires
# Signals may use TopMetal1, which crosses the partitions between their straps. TopMetal2 carries supply alone.
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set signal_layers Metal2-TopMetal1

# Cut resistance of the stages before routing
# The platform's, while extraction and the ECO take the kit's. With the kit's
# values the global routes read the late branches of the tree another 0.3 ns
# late, and hold repair put a 0.64 ns delay cell on the reset's trunk to the
# link registers, which left 0.03 ns for the reset's recovery elsewhere.
set estimate_cuts platform

# Cut resistance of clock nets from the tree stage on
# The tree is balanced on the values that extraction reads, so its late branches do not come out later once routed.
set estimate_clock_cuts kit
set clock_ports {core_clk sample_clk}
set clock_tree_masters {^sg13g2_(buf_[0-9]+|slgcp_1)$}

# Long nets of the core clock's trunk, and their layers across and along the die
set trunk_net_pattern {^clock_(root|repeater|feed[0-9]+|feed2_repeater|bottom|port2|port2_driver|sample[0-9])_net$}
set trunk_layers {Metal5 TopMetal1}

# Cells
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
# The kit's rules are nominal. The slow and fast corners take the capacitance 12% higher and lower, the spread of the
# kit's other rule sets.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# Reset bound
# The partition's view checks the release at each reset pin with the partition's own path behind it, so the block's
# bound alone would leave the top level whatever the partition does not use. The flow asks instead for the top
# level's own part of the bound at each pin, 3.0 ns, by adding to it the check that the pin has at that moment, which
# it reads against the block's bound first. Sign-off and flat timing read the bound as the constraints write it.
set reset_top_part 3.0
set reset_bound {func 5.0 shift 10.0}
proc block_constraints {} {
  set ports [get_ports {core_rst_n sample_rst_n}]
  foreach mode {func shift} {
    set_mode $mode
    set bound [dict get $::reset_bound $mode]
    foreach pin [get_pins {u_channel*/core_rst_n u_channel*/sample_rst_n}] {
      set_max_delay -ignore_clock_latency -from $ports -to $pin $bound
      set ends [find_timing_paths -scene slow_$mode -from $ports -rise_to $pin -path_delay max]
      if {![llength $ends]} {
        error "setup: no reset path to [get_full_name $pin] in $mode"
      }
      set end [lindex $ends 0]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      set check [expr {$bound - $arrival - [get_property $end slack]}]
      set_max_delay -ignore_clock_latency -from $ports -to $pin [expr {$::reset_top_part + $check}]
    }
  }
  set_mode func
}
