# Worst setup paths by group
source flow/lib/setup.tcl
set stage $::env(GROUPS_STAGE)
if {$stage eq "eco"} {
  # The routed layout on its own extraction, as the ECO wrote it
  read_db $build/eco/eco.odb
  foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
    read_liberty $lib
  }
  foreach corner {slow fast} {
    read_spef -name $corner $build/eco/${top}_$corner.spef
  }
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
  }
  foreach corner {slow fast} {
    foreach mode {func shift} {
      define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef $corner
    }
  }
  read_modes
} else {
  open_stage $build/$stage/$stage.odb
  if {$stage eq "place"} {
    estimate_parasitics -placement
  } else {
    set ::clock_tree_built 1
    read_modes
    estimate_wires placement
  }
}

# Groups of each level, the first that matches a path taking it
# Each entry is a name, the end of the path that it matches (start, end or either) and name patterns. A pattern
# matches the pin's full name or its kind: "port", "memory", "partition", or else the name of its instance.
set level_groups {
  iqe_channel {
    {memory read} start memory
    {memory write} end memory
    multipliers end u_mult_datapath.product*
    {butterfly write} end u_butterfly.*
    accumulate end u_accumulate.*
    {statistics port} either u_stat_port.*
    resets start {*_rst_n u_*reset*}
    ports either port
  }
  sorgue_iqe {
    {memory read} start memory
    {memory write} end memory
    {register read} end {reg_rdata* reg_ack u_reg_if.*}
    {solver and tap link} either {u_solver.* u_tap_tx.* tap_*}
    {partition pins} either partition
    statistics either {u_stat* u_channel_link*}
    resets start {*_rst_n u_*reset*}
    ports either port
  }
}
set groups [dict get $level_groups $top]

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    return memory
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_macro]} {
    return partition
  }
  return [get_full_name $cell]
}

proc matches_any {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# Take the worst path to every endpoint at the slow corner, and count those under the flat timing margin
set flat_margin 0.15
set paths [find_timing_paths -scene slow_func -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack]
set worst [dict create]
set starts [dict create]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set names [dict create start [list [pin_kind $start_pin] [get_full_name $start_pin]] \
    end [list [pin_kind $end_pin] [get_full_name $end_pin]]]
  set found other
  foreach {name part pattern} $groups {
    set sides [expr {$part eq "either" ? {start end} : $part}]
    if {[llength [lmap side $sides {expr {[matches_any [dict get $names $side] $pattern] ? 1 : [continue]}}]]} {
      set found $name
      break
    }
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $found]} {
    dict set worst $found [list $slack 0 [get_full_name $start_pin] [get_full_name $end_pin] 0]
  }
  set entry [dict get $worst $found]
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  if {$slack < $flat_margin} {
    lset entry 4 [expr {[lindex $entry 4] + 1}]
    dict incr starts "$found: [get_full_name $start_pin]"
  }
  dict set worst $found $entry
}

# Write each group's worst slack, its endpoint count, those under the margin and its worst path
set output [open $build/$stage/path_groups.txt w]
foreach name [concat [lmap {name part pattern} $groups {set name}] other] {
  if {![dict exists $worst $name]} continue
  lassign [dict get $worst $name] slack count from to under
  set line [format "%-20s %8.3f ns %6d ends %5d under %.2f ns  %s -> %s" $name $slack $count $under $flat_margin \
    $from $to]
  puts $output $line
  puts "groups: $line"
}
close $output

# Write the start points of the paths under the margin, most ends first
set output [open $build/$stage/path_starts.txt w]
foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  puts $output [format "%5d %s" $count $start]
}
close $output
