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

# Report each mode
# Any negative slack fails the run. The project's own margins for extraction
# error, 0.15 ns of setup at the slow corner and 0.03 ns of hold beyond the
# uncertainty at the fast one, are reported against each scene.
set setup_goal 0.15
set hold_goal 0.03
set failed {}
set summary [open $folder/summary_$corner.txt w]
foreach mode {func shift} {
  set scene ${corner}_$mode
  report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $folder/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $folder/hold_$scene.txt
  set line [format "%-12s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "flat: $line"
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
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
