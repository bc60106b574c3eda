# ECO timing procedures

# Take back hold cells that no path needs on the current parasitics
# Cells on paths under the setup target come first, then every other hold cell. Each cell is taken out and its
# endpoints timed without it at every scene, both corners in both modes, on the wires as they are. Where any of them
# then falls under the hold target, or the joined wire breaks a slew or capacitance limit, a cell of the same master
# goes back in front of the same loads, before the next cell is judged, so cells in series are never removed together.
# A cell whose endpoints include a pin of a cell whose master matches one of keep_masters is kept without a trial.
# The procedure returns the names of the cells put back and of the nets that lost their wires.
proc recover_hold_cells {setup_target hold_target {keep_masters {}}} {
  set block [ord::get_db_block]

  # Collect hold cells on setup-critical paths, then the rest
  set candidates {}
  foreach scene [get_scenes slow*] {
    set paths [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_target -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match hold* $name] && [regexp {^sg13g2_(dlygate|buf)} [get_property $cell ref_name]]
            && $name ni $candidates} {
          lappend candidates $name
        }
      }
    }
  }
  set critical [llength $candidates]
  set listed [dict create]
  foreach name $candidates {
    dict set listed $name 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]
        && ![dict exists $listed $name]} {
      lappend candidates $name
    }
  }

  set changed {}
  set touched {}
  set removed 0
  set kept 0
  foreach name $candidates {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]

    # Keep a cell that drives a port or no endpoint
    # A cell put back takes over load pins, which a port is not.
    set endpoints [get_fanout -from $output -endpoints_only]
    if {[llength [get_ports -quiet -of_objects $net]] || [llength $endpoints] == 0} {
      puts "eco: $name ($master) kept, it drives a port or no endpoint"
      incr kept
      continue
    }
    set guarded ""
    foreach pin $endpoints {
      set load_master [get_property [get_cells -of_objects $pin] ref_name]
      foreach pattern $keep_masters {
        if {[string match $pattern $load_master]} {
          set guarded $load_master
        }
      }
    }
    if {$guarded ne ""} {
      puts "eco: $name ($master) kept, it leads to a pin of $guarded"
      incr kept
      continue
    }
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
    lassign [[$block findInst $name] getLocation] x y

    # Remove the cell
    # Given no instance, remove_buffers strips every buffer of the design, clock trees included.
    if {[llength $cell] != 1} {
      error "eco: hold cell $name not found for removal"
    }
    remove_buffers $cell
    set merged [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
    lappend touched $merged

    # Time its endpoints without it
    set worst_scene ""
    set worst 1e30
    foreach scene [get_scenes] {
      set paths [find_timing_paths -to $endpoints -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $worst} {
        set worst [get_property [lindex $paths 0] slack]
        set worst_scene [get_name $scene]
      }
    }
    # Keep the cell where its driver would break a slew or capacitance limit on the joined wire
    # A bank write data register that drove its memory's data pin through a hold cell gave a 1.1 ns edge without it.
    with_output_to_variable limits {
      report_check_types -max_slew -max_capacitance -violators -net $merged
    }
    set limited [regexp {VIOLATED} $limits]
    if {!$limited && $worst_scene eq ""} {
      puts "eco: $name ($master) removed, its endpoints have no hold check"
      incr removed
      continue
    }
    if {!$limited && $worst >= $hold_target} {
      puts [format "eco: %s (%s) removed, hold %.3f ns without it (%s)" $name $master $worst $worst_scene]
      incr removed
      continue
    }
    if {$limited} {
      set worst_scene "a limit of its driver"
      set worst 0.0
    }

    # Put a cell of the same master back in front of its loads
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_kept \
      -net_name hold_kept_net]
    lappend changed [get_full_name $cell]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    puts [format "eco: %s (%s) kept as %s, hold %.3f ns without it (%s)" $name $master [get_full_name $cell] $worst \
      $worst_scene]
    incr kept
  }
  puts [format "eco: %d hold cells, %d of them on paths under %.3f ns of setup, %d removed, %d kept" \
    [llength $candidates] $critical $setup_target $removed $kept]
  return [list $changed [lsort -unique $touched]]
}

# Repair hold on the current parasitics at every scene, keeping the setup guard where the repair allows it
# The procedure returns the names of the new cells and of those that the repair resized or moved.
proc repair_hold_extracted {hold_target setup_guard} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_guard

  # Name the new, resized and moved cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $name
    }
  }
  puts [format "eco: hold repaired to %.3f ns with a setup guard of %.3f ns, %d cells new, resized or moved" \
    $hold_target $setup_guard [llength $changed]]
  return $changed
}

# Repair setup on the current parasitics to a target
# The procedure returns the names of the new cells and of those that the repair resized or moved.
proc repair_setup_extracted {setup_target} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  repair_timing -setup -setup_margin $setup_target

  # Name the new, resized and moved cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $name
    }
  }
  puts [format "eco: setup repaired to %.3f ns, %d cells new, resized or moved" $setup_target [llength $changed]]
  return $changed
}

# Repair slew and capacitance of the nets that the timing repairs made or changed
# Setup repair can hang a weak buffer on a long wire whose load, once routed, passes the buffer's limit. The margin
# keeps room for the difference between the estimate of a new net and its extraction.
proc repair_design_extracted {margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  repair_design -cap_margin $margin -slew_margin $margin

  # Name the new, resized and moved cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $name
    }
  }
  puts [format "eco: slew and capacitance repaired with a margin of %d %%, %d cells new, resized or moved" $margin \
    [llength $changed]]
  return $changed
}
