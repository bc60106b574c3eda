# Routed timing stage
source flow/lib/setup.tcl
set reports $build/report
file mkdir $reports

# Read the routed layout and both corners' libraries
read_db $build/route/route.odb
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
  read_liberty $lib
}

# Extract at nominal, then write a copy of the parasitics for each corner
kit_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/$top.spef
set channel [open $reports/$top.spef]
set nominal [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
  error "report: $reports/$top.spef has no capacitance unit of 1 PF"
}
dict for {corner scale} $capacitance_scale {
  set channel [open $reports/${top}_$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $channel
}
unset nominal
foreach corner {slow fast} {
  read_spef -name $corner $reports/${top}_$corner.spef
}

# Time both modes at both corners, with the constraints read on the extracted tree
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

# Report limits, skew and the clock pins' slew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_clock_skew -digits 3 > $reports/skew.txt
foreach scene {slow_func fast_func} {
  report_clock_min_period -scene $scene >> $reports/period.txt
}
set channel [open $reports/limits.txt]
set violations [string trim [read $channel]]
close $channel
puts "report: [expr {$violations eq "" ? 0 : [llength [split $violations "\n"]]}] lines of limit violations"

# Write each mode's constraints as read on the routed layout
foreach mode {func shift} {
  set_mode $mode
  write_sdc $reports/${top}_$mode.sdc
}
