# Partition timing view of one mode and corner
source flow/lib/setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stage $::env(VIEW_STAGE)
file mkdir $build/views

# Name the functional view by its corner alone and any other by mode and corner
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}
set view_name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
puts "views: mode $mode, corner $corner, library ${top}_$view_name"

# Read the final partition with this corner's libraries and parasitics alone
read_db $build/$stage/$stage.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $build/$stage/${top}_$corner.spef

# Read the mode's constraints without their drivers, on the built tree
# Every driving cell names a cell of the slow library, whose delays would
# then enter the other corners' views. The clocks are propagated, so the
# view carries the tree's latency.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC_[string toupper $mode])
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -digits 3 > $build/views/checks_$view_name.txt
report_clock_latency -digits 3 > $build/views/latency_$view_name.txt
set view_file $build/views/${top}_$view_name.lib
write_timing_model -library_name ${top}_$view_name $view_file

# Write the reset pins' checks again, on ideal clocks without uncertainty
# The reset bounds at both levels are maximum delays that ignore clock
# latency and take no uncertainty. A model on the built tree gives each check
# less the partition's own clock latency and plus the uncertainty, so the top
# level would read the path from a reset pin to the synchronizers short. This
# model gives that whole path and the synchronizer's recovery time. In shift
# the resets pass the synchronizers, and the path runs on to every flop,
# with that flop's recovery time.
set ideal_file $build/views/${top}_${view_name}_ideal.lib
unset_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
write_timing_model -library_name ${top}_$view_name $ideal_file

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

# Give the pin groups of a timing model, by pin name
proc pin_groups {text} {
  set pins [regexp -all -inline -indices {\n    pin\("[^"]+"\) \{} $text]
  set groups {}
  foreach range $pins next [lrange $pins 1 end] {
    set start [lindex $range 0]
    set end [expr {$next eq "" ? [string length $text] - 1 : [lindex $next 0] - 1}]
    regexp {pin\("([^"]+)"\)} [string range $text $start $end] -> name
    dict set groups $name [list $start $end]
  }
  return $groups
}

# Read both models
set channel [open $view_file]
set text [read $channel]
close $channel
set channel [open $ideal_file]
set ideal_text [read $channel]
close $channel
set groups [pin_groups $text]
set ideal_groups [pin_groups $ideal_text]

# Write the limits into the view, and the reset pins' checks from the ideal model
# The timing model gives each output the driver's whole limit, and checks the
# reset pins as setup and hold of data pins. The resets end only at
# asynchronous pins (the synchronizers' in the functional mode, every flop's
# in shift), so their checks are the recovery and removal that they are, and
# the top level times the pins as asynchronous inputs. The ideal model's
# tables keep their own templates, renamed.
set limited 0
set renamed 0
set templates {}
set first [lindex [dict values $groups] 0 0]
set edited ""
dict for {name range} $groups {
  set body [string range $text {*}$range]
  if {[dict exists $output_limits $name]} {
    set limit [format %.5f [dict get $output_limits $name]]
    if {![regsub {max_capacitance : [0-9.]+;} $body "max_capacitance : $limit;" body]} {
      error "views: output $name has no capacitance limit in $view_file"
    }
    incr limited
  }
  if {$name in $::env(VIEW_RESETS)} {
    if {![dict exists $ideal_groups $name]} {
      error "views: reset pin $name missing from $ideal_file"
    }
    set body [string range $ideal_text {*}[dict get $ideal_groups $name]]
    foreach {match template} [regexp -all -inline {\((template_[0-9]+)\)} $body] {
      dict set templates $template ${template}_ideal
    }
    regsub -all {\((template_[0-9]+)\)} $body {(\1_ideal)} body
    set count [regsub -all {timing_type : setup_rising;} $body {timing_type : recovery_rising;} body]
    incr count [regsub -all {timing_type : hold_rising;} $body {timing_type : removal_rising;} body]
    if {$count == 0} {
      error "views: reset pin $name has no checks in $ideal_file"
    }
    incr renamed $count
  }
  append edited $body
}
if {$limited != [dict size $output_limits]} {
  error "views: $limited of [dict size $output_limits] outputs found in $view_file"
}

# Copy the ideal model's templates behind the view's own
set header [string range $text 0 [expr {$first - 1}]]
set last_template [lindex [regexp -all -inline -indices {\n  lu_table_template\([^)]+\) \{[^\}]*\}} $header] end]
if {$last_template eq ""} {
  error "views: no table template in $view_file"
}
set copies ""
dict for {template renamed_template} $templates {
  set pattern [format {\n  lu_table_template\(%s\) \{[^\}]*\}} $template]
  if {![regexp $pattern $ideal_text definition]} {
    error "views: template $template missing from $ideal_file"
  }
  append copies [string map [list "($template)" "($renamed_template)"] $definition]
}
set split [expr {[lindex $last_template 1] + 1}]
set header "[string range $header 0 [expr {$split - 1}]]$copies[string range $header $split end]"
set channel [open $view_file w]
puts -nonewline $channel "$header$edited"
close $channel
file delete $ideal_file
puts "views: $limited output limits written, $renamed reset checks taken from ideal clocks as recovery and removal"
puts "views: $view_file"
