#!/usr/bin/env tclsh
# Reset checks of the partition's timing view

# The partition's resets reach only its reset synchronizers, yet its timing view checks them as setup and hold of
# data pins. This copy names those checks recovery and removal, with the same values, so that the top level times
# the pins as asynchronous inputs, bounded by their set_max_delay.

lassign $argv input_file output_file
set pins [lrange $argv 2 end]
if {$output_file eq "" || ![llength $pins]} {
  puts stderr "usage: partition_resets.tcl VIEW.lib OUTPUT.lib PIN..."
  exit 1
}

set channel [open $input_file]
set text [read $channel]
close $channel

# Rename the checks inside each pin's group
foreach pin $pins {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "partition_resets: no pin $pin in $input_file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string first "\n    bus(" $text [expr {$start + 1}]]
  }
  set group [string range $text $start $end]
  set renamed [string map {
    "timing_type : setup_rising" "timing_type : recovery_rising"
    "timing_type : hold_rising" "timing_type : removal_rising"
  } $group]
  set count [expr {[regexp -all {recovery_rising|removal_rising} $renamed] - [regexp -all {recovery_rising|removal_rising} $group]}]
  set text [string replace $text $start $end $renamed]
  puts "partition_resets: $pin, $count checks renamed"
}

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
