# Early memory clocks

# Registers that a memory's read data reaches first, through buffers at most
proc read_registers {inst} {
  set found {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set queue [list [$pin getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend queue [[$load_inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        } elseif {[$load_inst isBlock] == 0 && [[$load_inst getMaster] isSequential]} {
          dict set found [$load_inst getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Drive a memory clock pin from a tree net through a buffer of its own beside the net's driver
# The buffer carries the wire to the memory, so the tree net takes only its input and the other registers on that
# net keep their arrival.
proc memory_clock_driver {pin tree_net} {
  set block [ord::get_db_block]
  set name memory_clock_buffer_[incr ::memory_clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_clock_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  lassign [[$tree_net getFirstOutput] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $output
  $pin connect $output
  return $buffer
}

proc remove_memory_clock_driver {pin buffer} {
  set output [[$buffer findITerm X] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc clock_arrival {inst_name pin_name} {
  return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
}

# Hang each memory clock pin, through a buffer of its own, on the tree net whose clock arrives the planned lead before
# its read registers' mean
# The memory's clock to output binds its read path, while its input setup is negative and its write hold long, so a
# clock that comes earlier by about a register's setup moves the margin from the inputs to the read. A pin whose
# memory has no read register on that clock (a write port) goes on the nearest net of its tree with room.
proc hang_memory_clocks {macro_clocks} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::memory_offsets {}
  foreach entry $macro_clocks {
    lassign $entry pin net
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found x y

    # Clock pins of the read registers on this pin's clock, behind clock gates too
    set clock_nets [dict create]
    foreach clock_net [tree_nets $net $::clock_tree_masters] {
      dict set clock_nets [$clock_net getName] 1
    }
    set register_pins {}
    foreach name [read_registers $inst] {
      set clock_pin [[$block findInst $name] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [dict exists $clock_nets [[$clock_pin getNet] getName]]} {
        lappend register_pins [get_pins $name/CLK]
      }
    }
    set arrivals [lmap clock_pin $register_pins {get_property $clock_pin arrival_max_rise}]

    # Candidate nets of the tree with room for one more load
    set candidates {}
    foreach tree_net [tree_nets $net $::tree_cells] {
      set loads [llength [lmap load [$tree_net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
      if {$loads >= $::cluster_size} continue
      set driver [$tree_net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance > $::memory_clock_reach && [llength $arrivals]} continue
      set arrival [clock_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
      lappend candidates [list $tree_net $arrival $distance]
    }
    if {![llength $candidates]} {
      error "cts: no tree net within $::memory_clock_reach um of [$inst getName]/[[$pin getMTerm] getName]"
    }

    if {![llength $arrivals]} {
      set best [lindex [lsort -real -index 2 $candidates] 0]
      set target ""
    } else {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set target [expr {$mean - $::memory_clock_lead}]

      # Try the nets whose estimate with the buffer and its wire comes nearest, and keep the one that the timer puts
      # nearest
      set ranked [lsort -real -index 3 [lmap candidate $candidates {
        lassign $candidate tree_net arrival distance
        list $tree_net $arrival $distance \
          [expr {abs($arrival + $::memory_clock_buffer_delay + $distance * $::memory_clock_wire_ns - $target)}]
      }]]
      set sta_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
      set best ""
      set best_error 1e9
      foreach candidate [lrange $ranked 0 [expr {$::memory_clock_tries - 1}]] {
        set driver [memory_clock_driver $pin [lindex $candidate 0]]
        estimate_parasitics -placement
        set error [expr {abs([get_property $sta_pin arrival_max_rise] - $target)}]
        remove_memory_clock_driver $pin $driver
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
    }
    lassign $best tree_net arrival distance
    if {$target eq ""} {
      $pin connect $tree_net
    } else {
      memory_clock_driver $pin $tree_net
    }
    puts [format "cts: %s/%s on %s, %.1f um from its driver, %d read registers" [$inst getName] \
      [[$pin getMTerm] getName] [$tree_net getName] $distance [llength $arrivals]]
    if {$target ne ""} {
      lappend ::memory_offsets [list [$inst getName]/[[$pin getMTerm] getName] $register_pins]
    }
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_memory_offsets
  if {[info exists ::early_registers]} {
    hang_early_registers $::early_registers $::early_register_shift
  }
}

# Each memory clock's arrival against its read registers' mean arrival, now, and into a file where one is given
proc report_memory_offsets {{file ""}} {
  set lines {}
  foreach entry $::memory_offsets {
    lassign $entry name register_pins
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set arrivals [lmap clock_pin $register_pins {get_property $clock_pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "memory clock: %s arrives at %.3f ns, its %d read registers at %.3f ns on average, %.3f ns later" \
      $name $arrival [llength $arrivals] $mean [expr {$mean - $arrival}]]
    puts $line
    lappend lines $line
  }
  if {$file ne ""} {
    set output [open $file w]
    puts $output [join $lines "\n"]
    close $output
  }
}

# Hang each register that a level names on the tree net whose clock arrives a given shift before its own
# A register that launches paths through a deep cone into gated branches, which the tree clocks earlier than its own
# leaf, takes its clock earlier by the shift. The paths into it lose as much, and the repair that follows the tree
# covers hold on the short paths out of it.
proc hang_early_registers {patterns shift} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set sta_pin [get_pins $name/CLK]
    set before [get_property $sta_pin arrival_max_rise]
    set target [expr {$before - $shift}]
    set leaf [$pin getNet]
    lassign [$pin getAvgXY] found x y

    # Candidate nets of the ungated tree above the leaf, with room for one more load
    set root [[ord::get_db_block] findBTerm [lindex $::clock_ports 0]]
    set candidates {}
    foreach tree_net [tree_nets [$root getNet] $::tree_cells] {
      if {$tree_net eq $leaf} continue
      set loads [llength [lmap load [$tree_net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
      if {$loads >= $::cluster_size} continue
      set driver [$tree_net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance > $::memory_clock_reach} continue
      set arrival [clock_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
      lappend candidates [list $tree_net $arrival $distance \
        [expr {abs($arrival + $distance * $::memory_clock_wire_ns - $target)}]]
    }
    set best [list $leaf $before 0.0]
    set best_error [expr {abs($before - $target)}]
    $pin disconnect
    foreach candidate [lrange [lsort -real -index 3 $candidates] 0 [expr {$::memory_clock_tries - 1}]] {
      $pin connect [lindex $candidate 0]
      estimate_parasitics -placement
      set error [expr {abs([get_property $sta_pin arrival_max_rise] - $target)}]
      $pin disconnect
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    $pin connect [lindex $best 0]
    estimate_parasitics -placement
    set after [get_property $sta_pin arrival_max_rise]
    puts [format "cts: %s/CLK from %s to %s, %.3f ns to %.3f ns" $name [$leaf getName] [[lindex $best 0] getName] \
      $before $after]
    lappend moved [list $name $before $after]
  }
  if {![llength $moved]} {
    error "cts: no register matches $patterns"
  }
  set ::early_registers_moved $moved
}
