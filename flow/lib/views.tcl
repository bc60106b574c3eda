# Partition timing view of one corner
source flow/lib/setup.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
file mkdir $build/views

# Read the final partition with this corner's libraries and parasitics alone
read_db $build/$stage/$stage.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $build/$stage/${top}_$corner.spef

# Read the functional constraints without their drivers, on the built tree
# Every driving cell names a cell of the slow library, whose delays would
# then enter the other corners' views. The clocks are propagated, so the
# view carries the tree's latency.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC_FUNC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -digits 3 > $build/views/checks_$corner.txt
report_clock_latency -digits 3 > $build/views/latency_$corner.txt
set view_file $build/views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $view_file

# Find what each output's driver has left for the wire outside
# The limit is the driver's own less the partition's wire and pins on the
# net, so that the top level, which sees only its own wire, keeps the
# driver inside its limit.
set_load 0 [all_outputs]
set output_limits {}
foreach port [get_ports -filter "direction == output" *] {
  set net [get_nets -of_objects $port]
  with_output_to_variable report {
    report_check_types -max_capacitance -max_count 100 -net [get_full_name $net] -digits 5
  }
  if {![regexp -line {^\S+\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)} $report -> limit load]} {
    error "views: no capacitance limit found for output [get_full_name $port]"
  }
  dict set output_limits [get_full_name $port] [expr {$limit - $load}]
}

# Write the limits into the view, and name the reset pins' checks
# The timing model gives each output the driver's whole limit, and checks
# the reset pins as setup and hold of data pins. The resets reach only the
# partition's reset synchronizers, so their checks are the recovery and
# removal that they are, with the same values, and the top level times the
# pins as asynchronous inputs.
set channel [open $view_file]
set text [read $channel]
close $channel
set pins [regexp -all -inline -indices {\n    pin\("[^"]+"\) \{} $text]
set groups {}
foreach range $pins next [lrange $pins 1 end] {
  lassign $range start
  set end [expr {$next eq "" ? [string length $text] - 1 : [lindex $next 0] - 1}]
  lappend groups [list $start $end]
}
set limited 0
set renamed 0
set edited [string range $text 0 [expr {[lindex $pins 0 0] - 1}]]
foreach group $groups {
  lassign $group start end
  set body [string range $text $start $end]
  regexp {pin\("([^"]+)"\)} $body -> name
  if {[dict exists $output_limits $name]} {
    set limit [format %.5f [dict get $output_limits $name]]
    if {![regsub {max_capacitance : [0-9.]+;} $body "max_capacitance : $limit;" body]} {
      error "views: output $name has no capacitance limit in $view_file"
    }
    incr limited
  }
  if {$name in $::env(VIEW_RESETS)} {
    set count [regsub -all {timing_type : setup_rising;} $body {timing_type : recovery_rising;} body]
    incr count [regsub -all {timing_type : hold_rising;} $body {timing_type : removal_rising;} body]
    if {$count == 0} {
      error "views: reset pin $name has no checks in $view_file"
    }
    incr renamed $count
  }
  append edited $body
}
if {$limited != [dict size $output_limits]} {
  error "views: $limited of [dict size $output_limits] outputs found in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel $edited
close $channel
puts "views: $limited output limits written, $renamed reset checks named recovery and removal"
puts "views: $view_file"
