# Stage setup

set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
source flow/$block/setup.tcl
source tools/layout.tcl

# Read the constraints of both modes, and stop on one that matches nothing
# Once ::clock_tree_built is set, the clocks are propagated and the port
# budgets count from the tree's mean arrival.
proc read_modes {} {
  foreach mode {func shift} {
    utl::teeStringBegin
    read_sdc -mode $mode $::env(FLOW_SDC_[string toupper $mode])
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\] [^\n]*(not found|does nothing)[^\n]*} $messages found]} {
      error "constraints of $mode: $found"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func

  # Add the block's own flow constraints, where it has any
  if {[info procs block_constraints] ne ""} {
    block_constraints
  }
}

# Take each cut layer's resistance from the kit
# The platform's RC settings give each cut a tenth of the kit's resistance,
# while the sign-off extracts with the kit's, and a clock net with many cuts
# then read 0.16 ns slower there than in the flow, enough to break hold. The
# extraction and the ECO take the kit's values at both levels, and the stages
# before routing where the level's setup asks for it (estimate_cuts).
proc kit_cut_resistance {} {
  set tech_lef [lindex $::env(FLOW_LEFS) 0]
  set channel [open $tech_lef]
  set layer ""
  set cut 0
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      incr count
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
  if {$count == 0} {
    error "setup: no cut resistance in $tech_lef"
  }
  puts "setup: $count cut layers at the resistance of $tech_lef"
}

# Nets of the clock trees, from the clock ports through tree buffers and clock gates
proc clock_nets {} {
  set found {}
  set queue {}
  foreach port $::clock_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    lappend queue $net
    dict set found [$net getName] $net
  }
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp $::clock_tree_masters [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $found [$net getName]]} {
          dict set found [$net getName] $net
          lappend queue $net
        }
      }
    }
  }
  return [dict values $found]
}

# Estimate the wires, the clock nets at the kit's cut resistance where the level asks for it
# The timer keeps what a parasitics file gives a net and its estimate for every other net. The clock nets are
# estimated once at the kit's values and written out, every net is estimated again at the platform's, and the clock
# nets are read back over them.
proc estimate_wires {source} {
  if {$::estimate_clock_cuts ne "kit"} {
    estimate_parasitics -$source
    return
  }
  set folder $::build/estimates
  file mkdir $folder
  foreach old [glob -nocomplain $folder/all*.spef] {
    file delete $old
  }
  kit_cut_resistance
  estimate_parasitics -$source -spef_file $folder/all.spef
  source $::rc_file
  if {$::estimate_cuts eq "kit"} {
    kit_cut_resistance
  }
  estimate_parasitics -$source

  # Keep the header, the name map and the clock nets' sections of one scene's file
  set keep [dict create]
  foreach net [clock_nets] {
    dict set keep [$net getName] 1
  }
  set input [open [lindex [lsort [glob $folder/all*.spef]] 0]]
  set output [open $folder/clock.spef w]
  set names [dict create]
  set in_net 0
  set header 1
  set kept 0
  while {[gets $input line] >= 0} {
    if {$header && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names "*$index" [string map {\\ {}} $name]
    }
    if {[string match {\*D_NET *} $line]} {
      set header 0
      set name [lindex [split $line] 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set in_net [dict exists $keep $name]
      incr kept $in_net
    }
    if {$header || $in_net} {
      puts $output $line
    }
    if {$in_net && [string match {\*END*} $line]} {
      set in_net 0
    }
  }
  close $input
  close $output
  if {$kept != [dict size $keep]} {
    error "estimate: $kept of [dict size $keep] clock nets found in the estimate at the kit's cut resistance"
  }
  read_spef $folder/clock.spef
  puts "estimate: $kept clock nets at the kit's cut resistance, the other nets at the platform's"

  # Give the trunk's long nets the layers that they are routed on
  # Before routing, every net is estimated on the platform's mean layer, which reads a 1,500 um clock net on its
  # own layers about 0.5 ns late with a 1.1 ns edge.
  if {$source eq "placement" && [llength [trunk_nets]]} {
    write_trunk_parasitics $folder/trunk.spef
    read_spef $folder/trunk.spef
    puts "estimate: [llength [trunk_nets]] trunk nets on $::trunk_layers"
  }
}

# Nets of a planned clock trunk, by name
proc trunk_nets {} {
  if {![info exists ::trunk_net_pattern]} {
    return {}
  }
  return [lmap net [[ord::get_db_block] getNets] {expr {[regexp $::trunk_net_pattern [$net getName]] ? $net : [continue]}}]
}

# Write the trunk's nets as parasitics: a wire from the driver to each load along x on the first layer and along y on
# the second, with a stack of cuts at each end
proc write_trunk_parasitics {file} {
  set tech [ord::get_db_tech]
  set per_um {}
  foreach layer $::trunk_layers {
    set tech_layer [$tech findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    lappend per_um [expr {[$tech_layer getResistance] / $width}] \
      [expr {[$tech_layer getCapacitance] * $width + 2 * [$tech_layer getEdgeCapacitance]}]
  }
  lassign $per_um x_ohms x_pf y_ohms y_pf
  set stack 0.0
  foreach cut [$tech getLayers] {
    if {[$cut getType] eq "CUT" && [$cut getRoutingLevel] == 0 && [$cut getResistance] > 0} {
      if {[[$cut getUpperLayer] getRoutingLevel] <= [[$tech findLayer [lindex $::trunk_layers 1]] getRoutingLevel]} {
        set stack [expr {$stack + [$cut getResistance]}]
      }
    }
  }
  set output [open $file w]
  puts $output "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"trunk\"\n*VERSION \"1\""
  puts $output "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $output "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach net [trunk_nets] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x0 y0
    set driver_name "[[$driver getInst] getName]:[[$driver getMTerm] getName]"
    set caps [list [list $driver_name 0.0]]
    set resistors {}
    set total 0.0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [$pin getAvgXY] found x y
      set dx [ord::dbu_to_microns [expr {abs($x - $x0)}]]
      set dy [ord::dbu_to_microns [expr {abs($y - $y0)}]]
      set wire [expr {$dx * $x_pf + $dy * $y_pf}]
      set name "[[$pin getInst] getName]:[[$pin getMTerm] getName]"
      lappend caps [list $name [expr {$wire / 2}]]
      lset caps 0 1 [expr {[lindex $caps 0 1] + $wire / 2}]
      lappend resistors [list $driver_name $name [expr {$dx * $x_ohms + $dy * $y_ohms + 2 * $stack}]]
      set total [expr {$total + $wire}]
    }
    puts $output "*D_NET [$net getName] $total\n*CONN\n*I $driver_name O"
    foreach entry [lrange $caps 1 end] {
      puts $output "*I [lindex $entry 0] I"
    }
    puts $output "*CAP"
    set index 0
    foreach entry $caps {
      puts $output "[incr index] [lindex $entry 0] [lindex $entry 1]"
    }
    puts $output "*RES"
    set index 0
    foreach entry $resistors {
      puts $output "[incr index] [join $entry]"
    }
    puts $output "*END\n"
  }
  close $output
}

# Open a stage: the design from a netlist or an earlier database, the slow
# and fast libraries, and the constraints of both modes at both corners
proc open_stage {design} {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef $::env(FLOW_LEFS) {
      read_lef $lef
    }
  }
  foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
    read_liberty $lib
  }
  if {[file extension $design] ne ".odb"} {
    read_verilog $design
    link_design $::top
  }

  foreach mode {func shift} {
    set_mode $mode
  }
  define_scene slow_func -mode func -liberty $::env(FLOW_LIBS_SLOW)
  define_scene fast_func -mode func -liberty $::env(FLOW_LIBS_FAST)
  define_scene slow_shift -mode shift -liberty $::env(FLOW_LIBS_SLOW)
  define_scene fast_shift -mode shift -liberty $::env(FLOW_LIBS_FAST)
  read_modes

  source $::rc_file
  if {$::estimate_cuts eq "kit"} {
    kit_cut_resistance
  }
  set_dont_use $::dont_use
  if {[file extension $design] eq ".odb"} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
  }
}

# Check a placed stage: legal placement, connected supplies and complete
# constraints in both modes
proc check_stage {} {
  check_placement -verbose

  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$pin getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "check: $open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }

  foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    puts $text

    # Pass an input that reaches nothing (such as an ignored address bit)
    # The timer lists it as an unconstrained end once its input delay has a
    # reference pin on the tree, though no path ends there.
    set kept {}
    set idle 0
    foreach line [split $text "\n"] {
      # Skip the count of nets without parasitics
      # With the clock nets' parasitics read from a file over the estimates, the timer counts the nets that the
      # estimate leaves out, the constants of case analysis and the ties, which it leaves out without the file too.
      if {[string match {\[WARNING STA-3366\]*} $line]} {
        continue
      }
      set bterm [[ord::get_db_block] findBTerm [string trim $line]]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        puts "check: input [string trim $line] reaches nothing"
        incr idle
        continue
      }
      lappend kept $line
    }
    set text [join $kept "\n"]
    if {$idle} {
      regsub "Warning: There (is|are) $idle unconstrained endpoints?\\." $text "" text
    }
    if {[string trim $text] ne ""} {
      error "check: constraints of $mode are incomplete"
    }
  }
  set_mode func
  puts "check: placement, supplies and constraints are clean"
}

# Report setup and hold of each mode at each corner, with a summary line a scene
proc report_scenes {folder} {
  file mkdir $folder
  set scenes {slow_func fast_func slow_shift fast_shift}
  foreach scene $scenes {
    report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $folder/setup_$scene.txt
    report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $folder/hold_$scene.txt
  }
  set summary [open $folder/summary.txt w]
  foreach scene $scenes {
    set line [format "%-10s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $summary $line
    puts "timing: $line"
  }
  close $summary
}

# Write each clock's register spread at the slow corner: latest less earliest clock arrival at the level's own
# registers, memories and partitions left out
proc report_register_spread {file} {
  set output [open $file w]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property [get_lib_cells -of_objects $cell] is_macro]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} continue
    set sorted [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set line [format "%s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f ns" [get_name $clock] \
      [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $arrivals]}] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    puts $output $line
    puts "spread: $line"
  }
  close $output
}

# Save a stage as database and DEF
proc save_stage {name} {
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  puts "flow: saved $folder/$name.odb"
}
