# Stage setup

set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
source flow/$block/setup.tcl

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

  # Stop on a constraint that matches nothing
  foreach mode {func shift} {
    utl::teeStringBegin
    read_sdc -mode $mode $::env(FLOW_SDC_[string toupper $mode])
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\] [^\n]*(not found|does nothing)[^\n]*} $messages found]} {
      error "constraints of $mode: $found"
    }
  }
  define_scene slow_func -mode func -liberty $::env(FLOW_LIBS_SLOW)
  define_scene fast_func -mode func -liberty $::env(FLOW_LIBS_FAST)
  define_scene slow_shift -mode shift -liberty $::env(FLOW_LIBS_SLOW)
  define_scene fast_shift -mode shift -liberty $::env(FLOW_LIBS_FAST)

  source $::rc_file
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
    if {[string trim $text] ne ""} {
      error "check: constraints of $mode are incomplete"
    }
  }
  set_mode func
  puts "check: placement, supplies and constraints are clean"
}

# Save a stage as database and DEF
proc save_stage {name} {
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  puts "flow: saved $folder/$name.odb"
}
