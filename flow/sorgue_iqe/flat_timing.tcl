# Flat timing across the hierarchy
# One corner a session: each level's routed netlist, the top level linked over the partition's netlist instead of
# its timing view, and each level's extracted parasitics, the partition's once for every instance.
set corner $::env(FLAT_CORNER)
set folder $::env(FLAT_OUT)
set top sorgue_iqe
file mkdir $folder
puts "flat: corner $corner"

# Read the libraries and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# Read both modes on the built trees
# The top level's constraints name the partitions' reset pins, which are hierarchical pins here and bound the same
# paths from the reset ports.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $::env(FLAT_SDC_[string toupper $mode])
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene ${corner}_$mode -mode $mode -liberty $::env(FLAT_LIBS)
}

# Read the parasitics for both scenes, the partition's once for every instance
read_spef $::env(FLAT_TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == iqe_channel" *] {get_full_name $cell}]]
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
puts "flat: [llength $partitions] partitions linked as netlists"
report_parasitic_annotation > $folder/annotation_$corner.txt

# Give the worst slack of a report, or an error if it has none
proc report_slack {file} {
  set channel [open $file]
  set slacks [lmap {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [read $channel]] {set value}]
  close $channel
  if {![llength $slacks]} {
    error "flat: no path in $file"
  }
  tcl::mathfunc::min {*}$slacks
}

# Report each mode
# Flat timing judges the paths between registers and memories, across and inside both levels. A path from or to a
# port counts from the mean clock arrival of the registers, and that mean here takes in every register of the
# partitions, so the port budgets differ from those that each level's sign-off and the flow time. Port paths are
# reported apart and judged there. Any negative slack between registers fails the run. The project's own margins for
# extraction error, 0.15 ns of setup at the slow corner and 0.03 ns of hold beyond the uncertainty at the fast one,
# are reported against each scene.
set setup_goal 0.15
set hold_goal 0.03
set failed {}
set summary [open $folder/summary_$corner.txt w]
foreach mode {func shift} {
  set scene ${corner}_$mode
  set starts [all_registers -clock_pins]
  set ends [all_registers -data_pins]
  report_checks -scene $scene -path_delay max -from $starts -to $ends -group_path_count 10 \
    -format full_clock_expanded -digits 3 > $folder/setup_$scene.txt
  report_checks -scene $scene -path_delay min -from $starts -to $ends -group_path_count 10 \
    -format full_clock_expanded -digits 3 > $folder/hold_$scene.txt
  report_checks -scene $scene -path_delay max -group_path_count 10 -format end -digits 3 > $folder/ports_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -format end -digits 3 > $folder/ports_hold_$scene.txt
  set setup [report_slack $folder/setup_$scene.txt]
  set hold [report_slack $folder/hold_$scene.txt]
  set line [format "%-12s registers: setup wns %8.3f  hold wns %8.3f" $scene $setup $hold]
  puts $summary $line
  puts "flat: $line"
  set line [format "%-12s all paths with ports: setup wns %8.3f  hold wns %8.3f" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  puts $summary $line
  puts "flat: $line"
  if {$setup < 0 || $hold < 0} {
    lappend failed $scene
  }
  if {$corner eq "slow"} {
    set line [format "%-12s setup margin %s: %.3f ns against %.2f ns" $scene \
      [expr {$setup >= $setup_goal ? "met" : "missed"}] $setup $setup_goal]
  } else {
    set line [format "%-12s hold margin %s: %.3f ns against %.2f ns" $scene \
      [expr {$hold >= $hold_goal ? "met" : "missed"}] $hold $hold_goal]
  }
  puts $summary $line
  puts "flat: $line"
}

# Report slew, capacitance and fanout against their limits, across both levels
# Any violation fails the run, as negative slack does.
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $folder/limits_$corner.txt
set channel [open $folder/limits_$corner.txt]
set violations [regexp -all -line {\(VIOLATED\)} [read $channel]]
close $channel
set line [format "%-12s %d slew, capacitance or fanout violations in both modes" $corner $violations]
puts $summary $line
puts "flat: $line"
if {$violations} {
  lappend failed "$corner limits"
}

# Find the slowest edge at a register clock pin, in both levels
set_mode func
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "%-12s clock pin slew at most %.3f ns at %s" ${corner}_func $worst $worst_pin]
puts $summary $line
puts "flat: $line"
close $summary
if {[llength $failed]} {
  error "flat: negative slack in [join $failed {, }]"
}
puts "flat: no negative slack at the $corner corner"
