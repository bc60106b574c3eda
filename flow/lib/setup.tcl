# Stage setup

set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
source flow/$block/setup.tcl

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

# Save a stage as database and DEF
proc save_stage {name} {
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  puts "flow: saved $folder/$name.odb"
}
