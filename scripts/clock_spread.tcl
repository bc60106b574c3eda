# Clock arrival at the registers of one level

# Inputs
# SPREAD_ODB: the level's final database, SPREAD_SPEF: its parasitics at the corner,
# SPREAD_LIBS: the corner's libraries, SPREAD_SDC: the functional constraints,
# SPREAD_CORNER: the corner's name, SPREAD_OUT: the report folder. A SPREAD_SPEF
# of "placement" estimates the wires from placement with the platform's values.
foreach name {SPREAD_ODB SPREAD_SPEF SPREAD_LIBS SPREAD_SDC SPREAD_CORNER SPREAD_OUT} {
  if {![info exists ::env($name)]} {
    error "clock spread: $name is not set"
  }
}
set corner $::env(SPREAD_CORNER)
set out $::env(SPREAD_OUT)
file mkdir $out

# Read one corner alone, so no other corner's delays enter
read_db $::env(SPREAD_ODB)
foreach lib $::env(SPREAD_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]
if {$::env(SPREAD_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPREAD_SPEF)
}
puts "clock spread: $corner, [llength [get_cells -hierarchical *]] cells"

# Find the unit of a register by its name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return [regsub -all {\[[0-9]+\]} $unit {}]
  }
  return "(level)"
}

# Give count, least, mean and greatest of a list
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

# Collect port registers: the first behind an input, the last before an output
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|sample_clk)$}]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Read the late rising arrival at each register clock pin
set table [open $out/arrival_$corner.tsv w]
puts $table "clock\tregister\tunit\tport_register\tarrival_ns"
set summary [open $out/spread_$corner.txt w]
set spreads [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set all {}
  set ports {}
  set by_unit [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property [get_lib_cells -of_objects $cell] is_macro]} continue
    set arrival ""
    foreach edge [get_property $pin arrival_max_rise] {
      set arrival $edge
    }
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set name [get_full_name $cell]
    set unit [unit_of $name]
    set is_port [dict exists $port_registers $name]
    lappend all $arrival
    dict lappend by_unit $unit $arrival
    if {$is_port} {
      lappend ports $arrival
    }
    puts $table [format "%s\t%s\t%s\t%d\t%.4f" $clock_name $name $unit $is_port $arrival]
  }
  if {[llength $all] == 0} {
    error "clock spread: no register arrival found on $clock_name"
  }

  # Write the clock's spread, its port registers and each unit's
  lassign [stats $all] count least mean most
  puts $summary [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $corner $clock_name $count $least $most $mean [expr {$most - $least}]]
  dict set spreads $clock_name [expr {$most - $least}]
  lassign [stats $ports] count least mean most
  puts $summary [format "%s %s port registers: %d, arrival %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $corner $clock_name $count $least $most $mean [expr {$most - $least}]]
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [stats [dict get $by_unit $unit]] count least mean most
    puts $summary [format "  %-28s %5d  %.3f to %.3f ns, mean %.3f" $unit $count $least $most $mean]
  }
}

# Worst setup slack at the clock gates' enable pins
# A gate takes the clock ahead of its registers, so its enable has less of the
# period than a register's data; the functional constraints time the enable
# pin as the gate cell's setup check.
set gate_slacks {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    error "clock spread: no setup slack at [get_full_name $pin]"
  }
  lappend gate_slacks [list $slack [get_full_name $pin]]
}
if {[llength $gate_slacks]} {
  lassign [lindex [lsort -real -index 0 $gate_slacks] 0] worst worst_pin
  puts $summary [format "%s gate enables: %d, worst setup slack %.3f ns at %s" \
    $corner [llength $gate_slacks] $worst $worst_pin]
} else {
  puts $summary "$corner gate enables: none"
}
# Skew of the two clocks at each partition's pins: the core clock's late arrival less the sample clock's early one
# The channel's shift constraints cover 0.45 ns of it with their hold uncertainty from sample_clk to core_clk.
set pin_skews {}
foreach cell [get_cells -quiet -filter "ref_name == iqe_channel" *] {
  set name [get_full_name $cell]
  set core [get_property [get_pins $name/core_clk] arrival_max_rise]
  set sample [get_property [get_pins $name/sample_clk] arrival_min_rise]
  if {$core eq "" || $sample eq ""} {
    error "clock spread: no clock arrival at the pins of $name"
  }
  set skew [expr {$core - $sample}]
  lappend pin_skews $skew
  puts $summary [format "%s %s pins: core_clk %.3f ns late, sample_clk %.3f ns early, skew %.3f ns" \
    $corner $name $core $sample $skew]
}

# Each memory clock pin's arrival against the mean clock arrival of the registers that its read data reaches
foreach cell [get_cells -quiet -filter "is_memory == 1" -hierarchical *] {
  set name [get_full_name $cell]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    set port [string index [get_property $clock_pin lib_pin_name] 0]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output && lib_pin_name =~ ${port}_DOUT*"]
    if {![llength $outputs]} continue
    set arrivals {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
      if {[get_property $end is_port]} continue
      set register_clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
      if {[llength $register_clock]} {
        lappend arrivals [get_property [lindex $register_clock 0] arrival_max_rise]
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![llength $arrivals] || $arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lassign [stats $arrivals] count least mean most
    puts $summary [format "%s memory clock %s: %.3f ns, its %d read registers %.3f ns on average, %.3f ns later" \
      $corner [get_full_name $clock_pin] $arrival $count $mean [expr {$mean - $arrival}]]
  }
}

# Hold the spread to its aim at the slow corner, and the pins' skew to what the partition covers
set misses 0
if {[info exists ::env(SPREAD_AIM)] && $corner eq "slow"} {
  set spread [dict get $spreads core_clk]
  if {$spread > $::env(SPREAD_AIM)} {
    puts $summary [format "%s core_clk spread %.3f ns over the aim of %.2f ns" $corner $spread $::env(SPREAD_AIM)]
    incr misses
  }
  foreach skew $pin_skews {
    if {$skew > 0.45} {
      puts $summary [format "%s partition pin skew %.3f ns over 0.45 ns" $corner $skew]
      incr misses
    }
  }
}
close $table
close $summary
puts [exec cat $out/spread_$corner.txt]
if {$misses} {
  error "clock spread: $misses misses at the slow corner"
}
