# Revision 2: spare cells connected on revision 1's final layout
source flow/lib/setup.tcl
source eco/rev2/cells.tcl
set reports $build/edit
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set tie_fanout 8
set setup_floor 0.15
set hold_floor 0.0

# Read revision 1's final layout, both corners' libraries and its extracted wires
read_db $::env(REV2_START_ODB)
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
  read_liberty $lib
}
source $rc_file
kit_cut_resistance
set_routing_layers -signal $signal_layers -clock $signal_layers
set block_db [ord::get_db_block]
set start_folder [file dirname $::env(REV2_START_ODB)]
foreach corner {slow fast} {
  read_spef -name ${corner}_start $start_folder/${top}_$corner.spef
}
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
}
foreach corner {slow fast} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef ${corner}_start
  }
}
read_modes

# Check the cell list against the layout
# Every spare must still have each input on a tie and no output net, and every gate input must carry the net that
# the list names, or the list no longer fits this layout.
proc find_inst {name} {
  set inst [$::block_db findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}

proc tie_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match {sg13g2_tie*} [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

dict for {name pins} $spare_connections {
  set inst [find_inst $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && ($net eq "NULL" || ![tie_net $net])} {
      error "edit: $name/[[$pin getMTerm] getName] is not on a tie"
    }
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      error "edit: $name/[[$pin getMTerm] getName] already drives [$net getName]"
    }
  }
}
foreach {name pin old new} $gate_rewires {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "edit: $name/$pin is not on $old"
  }
}

# Find the touched endpoints
# The ends of every path through a pin whose net changes: the loads of the nets that gain or lose a pin, and the
# outputs of the gates that are rewired.
set through {}
dict for {name pins} $spare_connections {
  dict for {pin net_name} $pins {
    set net [$block_db findNet $net_name]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend through [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
}
foreach {name pin old new} $gate_rewires {
  lappend through [get_pins $name/$pin]
}
set endpoints [lsort -unique [lmap pin [get_fanout -from $through -endpoints_only -flat] {get_full_name $pin}]]
puts "edit: [llength $endpoints] endpoints behind the touched nets"

# Give the slack of each touched endpoint in each scene
proc endpoint_slacks {endpoints} {
  set slacks {}
  foreach endpoint $endpoints {
    set row {}
    foreach scene {slow_func slow_shift} {
      lappend row [endpoint_slack $endpoint $scene max]
    }
    foreach scene {slow_func fast_func slow_shift fast_shift} {
      lappend row [endpoint_slack $endpoint $scene min]
    }
    dict set slacks $endpoint $row
  }
  return $slacks
}

proc endpoint_slack {endpoint scene delay} {
  set path [find_timing_paths -scene $scene -to [get_pins $endpoint] -path_delay $delay]
  if {![llength $path]} {
    return ""
  }
  return [format %.3f [get_property [lindex $path 0] slack]]
}

set before [endpoint_slacks $endpoints]

# Free the spares' inputs, connect the spares and move the gate inputs
set touched {}
proc connect_pin_to {inst pin_name net_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "edit: no pin [$inst getName]/$pin_name"
  }
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $held
  }
  set net [$::block_db findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block_db $net_name]
    puts "edit: new net $net_name"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $held
  dict set ::touched $net_name 1
  puts "edit: [$inst getName]/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# Pick the tie-low net nearest a gate with a load to spare, after the spares have left theirs
proc nearest_tie_low {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach tie [$::block_db getInsts] {
    if {[[$tie getMaster] getName] ne [lindex $::tie_low 0]} continue
    set net [[$tie findITerm [lindex $::tie_low 1]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::tie_fanout} continue
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$net getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "edit: no tie-low net with a load to spare"
  }
  return $best
}

# The spares are held from the flow's repairs, and are held again once connected
dict for {name pins} $spare_connections {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    connect_pin_to $inst $pin $net_name
  }
  $inst setDoNotTouch 1
}
foreach {name pin old new} $gate_rewires {
  set inst [find_inst $name]
  if {$new eq "tie_low"} {
    set new [nearest_tie_low $inst]
  }
  connect_pin_to $inst $pin $new
}

# Take the wires off the touched nets
set touched [lsort [dict keys $touched]]
set clock_net_names [lmap net [clock_nets] {$net getName}]
foreach net_name $touched {
  set net [$block_db findNet $net_name]
  if {[$net isSpecial] || $net_name in $clock_net_names} {
    error "edit: touched net $net_name is a clock or supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $reports/touched.txt w]
puts $channel [join $touched "\n"]
close $channel
puts "edit: [llength $touched] touched nets: $touched"

# Merge two parasitics files: the touched nets' sections from the estimate, every other net's from the extraction
# The estimate's name map is spelled out in the sections taken from it.
proc merge_parasitics {nominal estimate touched out} {
  set wanted [dict create]
  foreach net_name $touched {
    dict set wanted $net_name 1
  }
  set input [open $estimate]
  set names [dict create]
  set sections {}
  set keep 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
      continue
    }
    if {[regexp {^\*D_NET \*([0-9]+) } $line -> index]} {
      set keep [dict exists $wanted [string map {\\ {}} [dict get $names $index]]]
    }
    if {$keep} {
      while {[regexp {\*([0-9]+)} $line -> index]} {
        regsub {\*[0-9]+} $line [string map {& \\&} [dict get $names $index]] line
      }
      lappend sections $line
    }
    if {[string match {\*END*} $line]} {
      set keep 0
    }
  }
  close $input

  set input [open $nominal]
  set output [open $out w]
  set names [dict create]
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    }
    if {[regexp {^\*D_NET (\S+) } $line -> name]} {
      if {[regexp {^\*([0-9]+)$} $name -> index]} {
        set name [dict get $names $index]
      }
      set skip [dict exists $wanted $name]
      incr dropped $skip
    }
    if {!$skip} {
      puts $output $line
    }
    if {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $input
  puts $output [join $sections "\n"]
  close $output
  puts "edit: [llength $touched] touched nets from the estimate, $dropped of them dropped from the extraction"
}

# Write a parasitics file at a corner's capacitance scale
proc scale_parasitics {nominal scale out} {
  set input [open $nominal]
  set text [read $input]
  close $input
  set output [open $out w]
  puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $output
}

# Time the edited netlist before routing
# The touched nets take placement estimates and every other net keeps revision 1's extraction, merged into one file
# a corner.
estimate_parasitics -placement -spef_file $reports/estimate.spef
set estimate [lindex [lsort [glob $reports/estimate*.spef]] 0]
merge_parasitics $start_folder/${top}.spef $estimate $touched $reports/merged.spef
dict for {corner scale} $capacitance_scale {
  if {$corner eq "typ"} continue
  scale_parasitics $reports/merged.spef $scale $reports/merged_$corner.spef
  read_spef -name ${corner}_edit $reports/merged_$corner.spef
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef ${corner}_edit
  }
}
read_modes
set after [endpoint_slacks $endpoints]

# Report each touched endpoint before and after, and stop on a margin missed
set channel [open $reports/endpoints.txt w]
puts $channel [format "%-52s %-29s %-29s" endpoint "setup slow func/shift" "hold slow/fast func, slow/fast shift"]
set missed 0
foreach endpoint $endpoints {
  set old [dict get $before $endpoint]
  set new [dict get $after $endpoint]
  set cells {}
  foreach old_slack $old new_slack $new {
    lappend cells [format "%6s>%6s" $old_slack $new_slack]
  }
  puts $channel [format "%-52s %s" $endpoint [join $cells "  "]]
  foreach slack [lrange $new 0 1] {
    if {$slack ne "" && $slack < $setup_floor} {
      puts "edit: $endpoint setup $slack under $setup_floor"
      incr missed
    }
  }
  foreach slack [lrange $new 2 end] {
    if {$slack ne "" && $slack < $hold_floor} {
      puts "edit: $endpoint hold $slack under $hold_floor"
      incr missed
    }
  }
}
close $channel
puts "edit: touched endpoints in $reports/endpoints.txt, $missed margins missed"
if {$missed} {
  error "edit: the cell list misses the margins before routing"
}

# Save the edited layout, its netlist and its DEF for routing
write_verilog -remove_cells $fill_cells $reports/$top.v
write_db $reports/edit.odb
write_def $reports/edit.def
puts "edit: saved $reports/edit.odb"
