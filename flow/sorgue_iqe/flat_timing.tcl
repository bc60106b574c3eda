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
# are reported against each scene, and fail the run where the grade holds them as bars (FLAT_MARGINS=bar, the 160 MHz
# grade).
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
    set met [expr {$setup >= $setup_goal}]
    set line [format "%-12s setup margin %s: %.3f ns against %.2f ns" $scene \
      [expr {$met ? "met" : "missed"}] $setup $setup_goal]
  } else {
    set met [expr {$hold >= $hold_goal}]
    set line [format "%-12s hold margin %s: %.3f ns against %.2f ns" $scene \
      [expr {$met ? "met" : "missed"}] $hold $hold_goal]
  }
  if {!$met && $::env(FLAT_MARGINS) eq "bar"} {
    lappend failed "$scene margin"
  }
  puts $summary $line
  puts "flat: $line"
}

# Check the reset paths, and compare them with the reading through the partition's views
# A reset's release must reach every synchronizer within the grade's bound of its port in the functional mode (5.0 ns
# at 137.5 MHz, 4.8 ns at 160 MHz) and every flop within 10.0 ns in shift. Of that, the top level's own part is 3.0 ns
# (2.8 ns at 160 MHz) to a partition's reset pin, counted here at the
# partition's first cell, and the partition's 2.0 ns and 7.0 ns from there, with the check's recovery time. In the
# functional mode each check that the top level reads through a view (a partition's reset pin) or of its own is
# read flat too, the partition's by the worst check behind its pin, and the ten worst must agree within 20 ps. In
# shift every partition's reset pin is read flat and through the shift views, and each must agree within 20 ps.
set reset_bound [dict create func $::env(FLAT_RESET_BOUND) shift 10.0]
set top_part $::env(FLAT_RESET_TOP_PART)
set channel_part {func 2.0 shift 7.0}
set agreement 0.020
set hier {}
foreach mode {func shift} {
  set hier_file $::env(FLAT_RESETS_HIER_[string toupper $mode])
  set channel [open $hier_file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      dict set hier $mode [lindex $line 0]/[lindex $line 1] [lindex $line 2]
      incr count
    }
  }
  close $channel
  if {!$count} {
    error "flat: no reset checks in $hier_file"
  }
}
set table [open $folder/resets_$corner.txt w]
puts $table [format "%-6s %-13s %-52s %8s %8s %8s %8s %8s" mode port check flat views diff top channel]
set reset_rows {}
foreach mode {func shift} {
  set scene ${corner}_$mode
  set bound [dict get $reset_bound $mode]
  foreach port {core_rst_n sample_rst_n} {

    # Read each partition's reset pins, by the worst path through each
    foreach partition $partitions {
      foreach pin {core_rst_n sample_rst_n} {
        set ends [find_timing_paths -scene $scene -from [get_ports $port] -through [get_pins $partition/$pin] \
          -path_delay max]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set entry ""
        foreach point [get_property $end points] {
          if {[string match $partition/* [get_full_name [get_property $point pin]]]} {
            set entry [get_property $point arrival]
            break
          }
        }
        if {$entry eq ""} {
          error "flat: the path from $port through $partition/$pin never enters $partition"
        }
        set inside [expr {$bound - $slack - $entry}]
        lappend reset_rows [list $mode $port $partition/$pin $slack $entry $inside]
      }
    }

    # Read the top level's own reset checks
    if {$mode ne "func"} continue
    set ends [find_timing_paths -scene $scene -from [get_ports $port] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {[string match u_channel* $name]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} continue
      lappend reset_rows [list $mode $port $name [get_property $end slack] "" ""]
    }
  }

  # Find the worst reset path of the mode
  set worst [find_timing_paths -scene $scene -from [get_ports {core_rst_n sample_rst_n}] -path_delay max]
  if {![llength $worst]} {
    error "flat: no reset path in $scene"
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set line [format "%-12s reset paths: worst slack %.3f ns against %.1f ns at %s" $scene $worst_slack $bound \
    [get_full_name [get_property [lindex $worst 0] endpoint]]]
  puts $summary $line
  puts "flat: $line"
  if {$worst_slack < 0} {
    lappend failed "$scene resets"
  }
}

# Judge the parts and the agreement
# Give a figure in ns, or a dash where there is none
proc figure {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

set compared {func 0 shift 0}
set disagreed {func 0 shift 0}
set missed {}
foreach row [lsort -real -index 3 $reset_rows] {
  lassign $row mode port check slack entry inside
  if {![dict exists $hier $mode $port/$check]} {
    error "flat: $port to $check is not in the $mode reading through the views"
  }
  set views [dict get $hier $mode $port/$check]
  set difference [expr {$slack - $views}]
  if {($mode eq "shift" || [dict get $compared func] < 10) && abs($difference) > $agreement} {
    lappend missed "$port to $check differs by [format %.3f $difference] ns in $mode"
    dict incr disagreed $mode
  }
  dict incr compared $mode
  if {$mode eq "func" && $entry ne "" && $entry > $top_part} {
    lappend missed "$port reaches $check at [format %.3f $entry] ns, over the top level's $top_part ns"
  }
  if {$inside ne "" && $inside > [dict get $channel_part $mode]} {
    lappend missed "$check takes [format %.3f $inside] ns inside the partition in $mode"
  }
  puts $table [format "%-6s %-13s %-52s %8.3f %8s %8s %8s %8s" $mode $port $check $slack [figure $views] \
    [figure $difference] [figure $entry] [figure $inside]]
}
close $table
set apart [expr {1000 * $agreement}]
set line [format "%-12s reset paths: %d read through the views, %d of the ten worst over %.0f ps apart, %d in shift,\
  %d of them over %.0f ps apart, %d parts over top %.1f ns or partition %.1f and %.1f ns" $corner \
  [dict get $compared func] [dict get $disagreed func] $apart [dict get $compared shift] [dict get $disagreed shift] \
  $apart [expr {[llength $missed] - [dict get $disagreed func] - [dict get $disagreed shift]}] $top_part \
  [dict get $channel_part func] [dict get $channel_part shift]]
puts $summary $line
puts "flat: $line"
foreach miss $missed {
  puts $summary "$corner reset miss: $miss"
  puts "flat: reset miss: $miss"
}
if {[llength $missed]} {
  lappend failed "$corner reset parts or agreement"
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
  error "flat: misses in [join $failed {, }]"
}
puts "flat: no negative slack at the $corner corner"
