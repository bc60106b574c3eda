# Partition view from its floorplan

set floorplan_def $::env(PARTITION_DEF)
set estimate_lef $::env(PARTITION_ESTIMATE_LEF)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $floorplan_def

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set name [$block getName]

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# Clip to the outline, which supply straps overhang
proc rect {box} {
  set die $::die
  set left [microns [expr {max([$box xMin], [$die xMin])}]]
  set bottom [microns [expr {max([$box yMin], [$die yMin])}]]
  set right [microns [expr {min([$box xMax], [$die xMax])}]]
  set top [microns [expr {min([$box yMax], [$die yMax])}]]
  return "RECT $left $bottom $right $top ;"
}

set lef [open $estimate_lef w]
puts $lef "# ESTIMATE of $name, derived from the floorplan [file tail $floorplan_def]"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# Write every port with its shapes, supply straps included
set deepest 0
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
      if {$use ni {POWER GROUND}} {
        set depth [expr {max([$box dx], [$box dy])}]
        set deepest [expr {max($deepest, $depth)}]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

# Block the signal layers inside the edge band that the pins need
set margin [expr {2 * $deepest}]
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT [microns [expr {[$die xMin] + $margin}]] [microns [expr {[$die yMin] + $margin}]]\
    [microns [expr {[$die xMax] - $margin}]] [microns [expr {[$die yMax] - $margin}]] ;"
}
puts $lef "  END"
puts $lef "END $name\n\nEND LIBRARY"
close $lef
puts "partition_estimate: wrote $estimate_lef, [microns [$die dx]] x [microns [$die dy]] um, [llength [$block getBTerms]] pins"

# Timing views at the partition's port budgets
# Every port is registered inside the partition, and the top level keeps 2.0 ns of each core or sample period for its
# own register and wire. So an input must arrive 2.0 ns after the clock edge, and an output leaves at the period less
# 2.0 ns. Scan ports run straight to the top level's ports, so they get a register at the pin instead (0.5 ns of
# setup, 1.0 ns from clock to output). The fast view has a plain register's clock to output, for hold.
set outside 2.0
set scan_setup 0.5
set scan_delay 1.0
set clocks {core_clk 7.2727 sample_clk 32.552}
proc port_clock {port} {
  if {[string match rx_* $port]} {
    return sample_clk
  }
  if {[regexp {^(cfg_|sts_|stat_|scan_in|scan_out)} $port]} {
    return core_clk
  }
  return ""
}

# Gather the ports by bus
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $port -> port bit
  if {![dict exists $buses $port]} {
    dict set buses $port [list [string tolower [$bterm getIoType]] $bit]
  } else {
    lassign [dict get $buses $port] direction widest
    dict set buses $port [list $direction [expr {max($widest, $bit)}]]
  }
}

foreach {corner file} [list slow $::env(PARTITION_ESTIMATE_SLOW) fast $::env(PARTITION_ESTIMATE_FAST)] {
  set voltage [expr {$corner eq "slow" ? 1.08 : 1.32}]
  set temperature [expr {$corner eq "slow" ? 125 : -40}]
  set area [format %.1f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
  set lib [open $file w]
  puts $lib "/* ESTIMATE of $name at the $corner corner, from its floorplan and port budgets */"
  puts $lib "library ([set name]_estimate_$corner) \{"
  puts $lib "  delay_model : table_lookup ;"
  puts $lib "  time_unit : \"1ns\" ;"
  puts $lib "  voltage_unit : \"1V\" ;"
  puts $lib "  current_unit : \"1uA\" ;"
  puts $lib "  capacitive_load_unit (1, pf) ;"
  puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
  puts $lib "  leakage_power_unit : \"1pW\" ;"
  puts $lib "  nom_process : 1 ;"
  puts $lib "  nom_voltage : $voltage ;"
  puts $lib "  nom_temperature : $temperature ;"
  foreach width [lsort -integer -unique [lmap {port entry} $buses {expr {[lindex $entry 1] + 1}}]] {
    if {$width < 1} continue
    puts $lib "  type (bus_$width) \{"
    puts $lib "    base_type : array ;"
    puts $lib "    data_type : bit ;"
    puts $lib "    bit_width : $width ;"
    puts $lib "    bit_from : [expr {$width - 1}] ;"
    puts $lib "    bit_to : 0 ;"
    puts $lib "    downto : true ;"
    puts $lib "  \}"
  }
  puts $lib "  cell ($name) \{"
  puts $lib "    area : $area ;"
  puts $lib "    dont_touch : true ;"
  puts $lib "    dont_use : true ;"
  dict for {port entry} $buses {
    lassign $entry direction widest
    if {$widest >= 0} {
      puts $lib "    bus ($port) \{"
      puts $lib "      bus_type : bus_[expr {$widest + 1}] ;"
    } else {
      puts $lib "    pin ($port) \{"
    }
    puts $lib "      direction : $direction ;"
    if {[dict exists $clocks $port]} {
      puts $lib "      clock : true ;"
      puts $lib "      capacitance : 0.010 ;"
      puts $lib "    \}"
      continue
    }
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.005 ;"
    } else {
      puts $lib "      max_capacitance : 0.300 ;"
    }
    set clock [port_clock $port]
    if {$clock ne ""} {
      set period [dict get $clocks $clock]
      puts $lib "      timing () \{"
      puts $lib "        related_pin : \"$clock\" ;"
      if {$direction eq "input"} {
        set setup [expr {$corner eq "slow" ? $period - $outside : 0.30}]
        if {[string match scan_* $port] && $corner eq "slow"} {
          set setup $scan_setup
        }
        puts $lib "        timing_type : setup_rising ;"
        puts $lib "        rise_constraint (scalar) \{ values (\"[format %.3f $setup]\") ; \}"
        puts $lib "        fall_constraint (scalar) \{ values (\"[format %.3f $setup]\") ; \}"
        puts $lib "      \}"
        puts $lib "      timing () \{"
        puts $lib "        related_pin : \"$clock\" ;"
        puts $lib "        timing_type : hold_rising ;"
        puts $lib "        rise_constraint (scalar) \{ values (\"0.100\") ; \}"
        puts $lib "        fall_constraint (scalar) \{ values (\"0.100\") ; \}"
      } else {
        set delay [expr {$corner eq "slow" ? $period - $outside : 0.60}]
        if {[string match scan_* $port] && $corner eq "slow"} {
          set delay $scan_delay
        }
        puts $lib "        timing_type : rising_edge ;"
        puts $lib "        cell_rise (scalar) \{ values (\"[format %.3f $delay]\") ; \}"
        puts $lib "        cell_fall (scalar) \{ values (\"[format %.3f $delay]\") ; \}"
        puts $lib "        rise_transition (scalar) \{ values (\"0.150\") ; \}"
        puts $lib "        fall_transition (scalar) \{ values (\"0.150\") ; \}"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}"
  puts $lib "\}"
  close $lib
}
puts "partition_estimate: wrote the slow and fast timing views"
