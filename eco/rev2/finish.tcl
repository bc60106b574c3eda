# Revision 2: final layout, checks, extraction and timing
source flow/lib/setup.tcl
set reports $build/eco
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the edited layout with the touched nets' new wires
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/route/spliced.def
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
  read_liberty $lib
}
source $rc_file
kit_cut_resistance
set_routing_layers -signal $signal_layers -clock $signal_layers
set block_db [ord::get_db_block]

# Check the whole layout's wires and antennas
set antennas [check_antennas -report_file $reports/antennas.txt]
detailed_route -check_only -output_drc $reports/drc_final.rpt
set channel [open $reports/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "finish: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  error "finish: the routed layout has faults"
}

# Save the netlist and the layout
write_verilog -remove_cells $fill_cells $reports/$top.v
save_stage eco

# Extract at nominal and scale for each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/$top.spef
set channel [open $reports/$top.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  set channel [open $reports/${top}_$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $channel
}
unset nominal

# Time both modes at both corners on the extraction
foreach corner {slow fast} {
  read_spef -name $corner $reports/${top}_$corner.spef
}
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
}
foreach corner {slow fast} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef $corner
  }
}
read_modes
report_scenes $reports
report_clock_skew -digits 3 > $reports/skew.txt

# Report slew, capacitance and fanout with test mode and scan enable free, as the sign-off checks them
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/limits.txt
read_modes
set channel [open $reports/limits.txt]
set violations [string trim [read $channel]]
close $channel
puts "finish: [expr {$violations eq "" ? 0 : [llength [split $violations "\n"]]}] lines of limit violations"

# Report the touched endpoints on the extraction
set channel [open $build/edit/endpoints.txt]
set endpoints [lmap line [lrange [split [string trim [read $channel]] "\n"] 1 end] {lindex $line 0}]
close $channel
set channel [open $reports/endpoints.txt w]
puts $channel [format "%-52s %8s %8s %8s %8s %8s %8s" endpoint setup_sf setup_ss hold_sf hold_ff hold_ss hold_fs]
foreach endpoint $endpoints {
  set row {}
  foreach {scene delay} {slow_func max slow_shift max slow_func min fast_func min slow_shift min fast_shift min} {
    set path [find_timing_paths -scene $scene -to [get_pins $endpoint] -path_delay $delay]
    lappend row [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "-"}]
  }
  puts $channel [format "%-52s %8s %8s %8s %8s %8s %8s" $endpoint {*}$row]
}
close $channel
puts "finish: touched endpoints on the extraction in $reports/endpoints.txt"

# Write the constraints of each mode for the hand-off
foreach mode {func shift} {
  set_mode $mode
  write_sdc $reports/${top}_$mode.sdc
}
