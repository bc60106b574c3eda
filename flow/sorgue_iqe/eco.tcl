# Top-level ECO on the routed layout
source flow/lib/setup.tcl
source flow/$block/scan.tcl
set reports $build/eco
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set antenna_margin 10

# Register clock balance of the L
# The 160 MHz grade and the rectangle set their own balance before they source this script. The L's tree leaves the
# solver's sequencer earliest and the tap link's output registers latest, near the aim of 0.20 ns, so the L evens
# out its core clock's register arrivals toward a window of 0.15 ns with the same guards, and again on the final
# extraction while the spread is over 0.18 ns. Its setup stays far over the setup target, which leaves the setup skew
# nothing to do. A pad in front of one leaf below a clock gate unloads the gate and speeds its other leaves a little,
# so the range may give 0.010 ns.
if {![info exists balance_width]} {
  set balance_width 0.15
  set balance_setup_floor 0.20
  set balance_hold_floor 0.03
  set balance_range_give 0.010
  set balance_buffer_names clkbuf_*
  set balance_gates {^sg13g2_slgcp_}
  set balance_levels 4
  set balance_drives {2 4 8 16}
  set balance_pad sg13g2_buf_4
  set balance_pad_delay 0.12
  set balance_slew 0.20
  set balance_moves 400
  set skew_setup_target 0.20
  set skew_hold_floor 0.03
  set skew_endpoints 12
  set balance_rounds 2
  set touch_spread_target 0.18
  set touch_rounds 2

  # Revision 2's cell list, whose tapped nets take drive here
  set revision_cells eco/rev2/cells.tcl
}

# Repair cells
# A driver is sized so that its load stays under half of its capacitance limit, which keeps the slew of every pin
# on the net well under its own limit at the slow corner. The kit's buffers and inverters allow 0.3 pF for each
# unit of drive.
set load_share 0.5
set limit_per_drive 0.3
set drive_sizes {1 2 4 8 16}
set enable_buffer sg13g2_buf_2
set port_buffer sg13g2_buf_4

# Read the routed layout, both corners' libraries and the parasitics that the report stage extracted
read_db $build/route/route.odb
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
  read_liberty $lib
}
source $rc_file
kit_cut_resistance
set_routing_layers -signal $signal_layers -clock $signal_layers
set block_db [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -name $corner $build/report/${top}_$corner.spef
}

# Time both modes at both corners on the extracted tree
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

# Free test mode and scan enable of their case analysis
# Both are held by case analysis in each mode, which leaves the nets behind them out of the timer's limit checks,
# though they switch on the tester and the sign-off checks their slew. The case analysis is lifted for the limit
# reports alone, and read_modes sets it again.
proc free_test_ports {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
}

# Report slew, capacitance and fanout, the violators and the worst of each scene
proc report_limits {name} {
  free_test_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::reports/$name.txt
  set channel [open $::reports/${name}_worst.txt w]
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    with_output_to_variable text {
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -max_count 5 -digits 3
    }
    puts $channel "scene $scene\n$text"
  }
  close $channel
  read_modes
  set channel [open $::reports/$name.txt]
  set text [read $channel]
  close $channel
  return $text
}

# Give the slew limit and slew of a pin in a scene
proc pin_slew {scene pin_name} {
  with_output_to_variable report {
    report_check_types -scenes $scene -max_slew -max_count 100 -digits 3 \
      -net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  }
  regexp -line "^[string map {[ \\[ ] \\]} $pin_name]\\s+(\\S+)\\s+(\\S+)" $report -> limit slew
  return [list $limit $slew]
}

# Name the partitions' scan enable, test mode and reset pins
proc control_pins {} {
  lsort [lmap pin [get_pins -quiet "u_channel*/$::scan_enable u_channel*/test_mode u_channel*/*_rst_n"] \
    {get_full_name $pin}]
}

# Name the driver of a pin's net
proc net_driver {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Collect the drivers of the nets that break a limit
set limits [report_limits limits_routed]
set section ""
set drivers {}
foreach line [split $limits "\n"] {
  if {[regexp {^max (\S+)} $line -> section]} continue
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} continue
  if {$section eq "slew"} {
    set pin_name [net_driver $pin_name]
  }
  if {$section in {slew capacitance} && [llength [get_pins -quiet $pin_name]]} {
    dict set drivers $pin_name [get_property [get_nets -of_objects [get_pins $pin_name]] capacitance]
  }
}

# Add the drivers of partition control pins whose slew passes the share of its limit
# These nets had been kept from repair, and the partitions time their own trees from the edge that they receive.
free_test_ports
foreach pin_name [control_pins] {
  foreach scene {slow_func slow_shift} {
    lassign [pin_slew $scene $pin_name] limit slew
    set driver [net_driver $pin_name]
    if {$slew > $load_share * $limit && $driver ne "" && ![dict exists $drivers $driver]} {
      dict set drivers $driver [get_property [get_nets -of_objects [get_pins $pin_name]] capacitance]
      puts [format "eco: %s at %.3f ns of slew, over %.0f%% of its limit" $pin_name $slew [expr {100 * $load_share}]]
    }
  }
}
read_modes
puts "eco: [dict size $drivers] drivers over a slew or capacitance limit, test mode and scan enable free"

# Open the routed layout for edits
remove_fillers
global_route -start_incremental
set changed {}

# Balance the trunk's branches on the extracted wires, where the level's settings ask for it
set trunk_joined {}
if {[info exists trunk_taps]} {
  source flow/lib/clock_balance.tcl
  lassign [balance_trunk_branches [get_clocks core_clk] $trunk_taps $trunk_reference $balance_setup_floor \
    $balance_hold_floor] trunk_changed trunk_joined
  foreach name $trunk_changed {
    lappend changed [$block_db findInst $name]
  }
}

# Size up each clock buffer that drives registers and whose output edge at the slow corner is slower than the tree's aim
# Routing can load a tree buffer past what the tree was built for. Such a branch comes late, as the one that left
# u_tap_tx.tap_valid 0.56 ns after the mean of the port registers against the sign-off's 0.5 ns, with its lone
# register on a buffer slowed by a 0.32 ns input edge. A buffer that drives only other tree buffers is left alone,
# because its net spans the branch: routed again in the finished layout, clknet_3_0__f_core_clk went from Metal4 and
# Metal5 with 45 cuts to Metal2 to Metal5 with 146, and its far buffer's stage from 0.13 to 0.32 ns at the fast
# corner, which broke hold behind it.
set tree_slew 0.20
set sized 0
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= 16} {
    continue
  }
  set output [get_pins [$inst getName]/X]
  set slew [get_property $output slew_max]
  if {$slew eq "" || $slew <= $tree_slew} continue
  set registers 0
  foreach load [$inst getITerms] {
    if {![$load isOutputSignal] || [set net [$load getNet]] eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![string match clkbuf_* [[$sink getInst] getName]]} {
        incr registers
      }
    }
  }
  if {$registers == 0} {
    puts [format "eco: %s left at %s, a %.3f ns edge on a branch between tree buffers" [$inst getName] $master $slew]
    continue
  }
  replace_cell [get_cells [$inst getName]] sg13g2_buf_[expr {2 * $drive}]
  lappend changed $inst
  incr sized
  puts [format "eco: %s sized from %s to sg13g2_buf_%d for a %.3f ns edge" [$inst getName] $master [expr {2 * $drive}] \
    $slew]
}
puts "eco: $sized clock buffers sized up"

# Give drive 2 to the drivers of the nets that revision 2's spare cells tap
# Revision 2 is a metal-only change on this database, so its spare inputs and their wires, up to 300 um from the
# spare sites, load nets whose drivers this layout sizes. A drive-1 driver loses up to 0.5 ns there: with the tap
# link's port-free term on a nor2b_1, one skid data register kept 0.120 ns of setup after the edit, under the flat
# margin of 0.15 ns. The setup repair below then times the larger drivers.
if {[info exists revision_cells]} {
  source $revision_cells
  set tapped {}
  dict for {spare pins} $spare_connections {
    foreach {pin net_name} $pins {
      set net [$block_db findNet $net_name]
      if {$net ne "NULL" && $net_name ni $tapped} {
        lappend tapped $net_name
      }
    }
  }
  foreach net_name $tapped {
    set driver [[$block_db findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: revision 2's tapped net $net_name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+)_1$} $master -> family] || ![llength [get_lib_cells -quiet */${family}_2]]} {
      puts "eco: revision 2's tapped net $net_name keeps its driver [$inst getName] ($master)"
      continue
    }
    replace_cell [get_cells [$inst getName]] ${family}_2
    lappend changed $inst
    puts "eco: revision 2's tapped net $net_name: [$inst getName] sized from $master to ${family}_2"
  }
}

# Run a command on a net held against repair, lifting the hold for that command alone
proc on_held_net {net script} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set result [uplevel 1 $script]
  $net setDoNotTouch $held
  return $result
}

# Buffer a pin of each partition beside it, with the diodes near the pin
proc buffer_partition_pins {terminal prefix} {
  set block_db [ord::get_db_block]
  set buffers {}
  set index 0
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "iqe_channel"} continue
    set pin [$inst findITerm $terminal]
    set net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set loads [list [sta::db_to_sta_pin $pin]]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $::diode_cell} continue
      lassign [$iterm getAvgXY] found diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) < [ord::microns_to_dbu 50.0]} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    set buffer [on_held_net $net {
      insert_buffer -buffer_cell $::enable_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_buffer_$index \
        -net_name ${prefix}_$index
    }]
    lappend buffers [$block_db findInst [get_full_name $buffer]]
    puts "eco: [$inst getName]/$terminal buffered by [get_full_name $buffer], [expr {[llength $loads] - 1}] diode"
    incr index
  }
  return $buffers
}

# Buffer each partition's scan enable pin beside it
# One net carries scan enable from its port buffer to all four partitions, over millimetres of wire. A buffer at
# each pin leaves that net a trunk into four small gates, and the partition pin and its diode a short net of their
# own.
lappend changed {*}[buffer_partition_pins $scan_enable scan_enable]

# Buffer each partition's core reset pin beside it too
# Inside a partition the pin has two loads, so one net to three partitions with their diodes had a fanout of 9 in
# flat timing, over the limit of 8.
lappend changed {*}[buffer_partition_pins core_rst_n core_reset]

# Size up or buffer each driver over its limits
# The drive is the smallest that keeps the load, as extracted before the edits, under the share of its limit. A
# buffer or inverter that placement may move takes that drive itself. Any other driver, such as a port buffer that
# the floorplan fixed or a partition output, gets a buffer of that drive beside it, which takes over every load.
set index 0
dict for {pin_name load} $drivers {
  set pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set inst [$pin getInst]
  set net [$pin getNet]
  foreach size $drive_sizes {
    if {$load <= $load_share * $limit_per_drive * $size} break
  }
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family drive]
      && $size > $drive} {
    replace_cell [get_cells [$inst getName]] ${family}_$size
    lappend changed $inst
    puts [format "eco: %s sized from %s to %s for %.3f pF" [$inst getName] $master ${family}_$size $load]
    continue
  }
  lassign [$pin getAvgXY] found x y
  set buffer [on_held_net $net {
    insert_buffer -buffer_cell sg13g2_buf_$size -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_buffer_$index \
      -net_name eco_net_$index
  }]
  lappend changed [$block_db findInst [get_full_name $buffer]]
  puts [format "eco: %s buffered by %s (sg13g2_buf_%d) for %.3f pF" $pin_name [get_full_name $buffer] $size $load]
  incr index
}

# Give a buffer to each input port that meets logic without one
# Setup repair after the clock tree may take out a buffer that was put in by hand, as it did on a chain's scan
# input. The port's diode moves with it to the new buffer, and the logic goes onto the buffer's output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set index 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic {}
  set diodes {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq $diode_cell} {
      lappend diodes [$iterm getInst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set buffered 1
    } else {
      lappend logic [sta::db_to_sta_pin $iterm]
    }
  }
  if {$buffered || [llength $logic] == 0} continue
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [on_held_net $net {
    insert_buffer -buffer_cell $port_buffer -load_pins $logic \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer_$index \
      -net_name port_buffered_$index
  }]
  set buffer [$block_db findInst [get_full_name $buffer]]
  lappend changed $buffer
  foreach diode $diodes {
    $diode setLocation {*}[$buffer getLocation]
    lappend changed $diode
  }
  puts "eco: port [$bterm getName] buffered by [$buffer getName], [llength $logic] loads"
  incr index
}

# Repair setup and hold on the extracted wires, then take back every hold cell that no path needs
# The setup target is the project's own 0.15 ns margin and some room for the wires that the edits add. Hold repair at
# global routing pads to no margin, on estimates that read hold worse than extraction does, so the margin is given
# here. The nets held against repair stay held for setup and are freed for hold, as at global routing.
source flow/lib/eco_timing.tcl
set setup_target 0.25
set hold_target 0.08
set setup_guard 0.30
set repaired [repair_setup_extracted $setup_target]

# Balance the register clocks and raise setup by the clocks of capture registers, where the level's settings ask for it
if {[info exists balance_width]} {
  source flow/lib/clock_balance.tcl
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    lappend repaired {*}[balance_register_clocks [get_clocks core_clk] $balance_width $balance_setup_floor \
      $balance_hold_floor]
    lappend repaired {*}[skew_for_setup [get_clocks core_clk] $skew_setup_target $skew_hold_floor]
  }
}
set held_nets [lmap net [$block_db getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
lappend repaired {*}[repair_hold_extracted $hold_target $setup_guard]
# A hold cell goes when every path through it keeps 0.10 ns of hold without it at both corners in both modes, a
# little over the repair's target, since the wires that its removal joins are timed on estimates until the layout is
# extracted again. Taken back before the repair, cells went in again at the same places.
# Cells in front of a memory's pins stay. The macro's hold time of about 0.3 ns leaves these paths the least room,
# and their wires run far to the pin edge: est_mem's address lost both cells of one path, each judged at 0.10 ns on
# estimates, and the final extraction read -0.04 ns there.
set hold_keep 0.10
lassign [recover_hold_cells $setup_guard $hold_keep {RM_IHPSG13_*}] recovered merged
# Repair the limits with test mode and scan enable free, as the sign-off checks them, since under case analysis
# repair merged the loads of a test net onto one buffer past the fanout limit.
free_test_ports
lappend repaired {*}[repair_design_extracted 10]
read_modes
foreach net $held_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 1
  }
}
foreach name [concat $recovered $repaired] {
  set inst [$block_db findInst $name]
  if {$inst ne "NULL"} {
    lappend changed $inst
  }
}
set merged_nets [lmap name [concat $merged $trunk_joined] \
  {expr {[set net [$block_db findNet $name]] ne "NULL" ? $net : [continue]}}]

# Legalize the changed cells, route their nets again, fill, check and save
# Every other cell is locked, so that no routed cell moves under its wires. The wires come off every net of a
# changed cell and every net that lost a hold cell. A cell that a later repair took out again is no longer there to
# take wires from.
proc finish_edits {changed merged_nets tag} {
  global block_db reports signal_layers diode_cell antenna_margin fill_cells top
  set changed [lsort -unique $changed]
  set locked {}
  foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed [lmap inst $changed {expr {[catch {$inst getName}] ? [continue] : $inst}}]
  set touched $merged_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed] cells changed, [llength $touched] nets routed again"
  lassign [split $signal_layers -] lowest highest
  detailed_route -output_drc $reports/drc$tag.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
  route_markers_again $reports/drc$tag.rpt

  # Repair the antennas of the new wires, and route again, at most three rounds
  set held_nets [lmap net [$block_db getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: round $round, $antennas antenna violations"
    if {$antennas == 0} break
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    foreach net $held_nets {
      $net setDoNotTouch 1
    }
    detailed_route -output_drc $reports/drc${tag}_$round.rpt -bottom_routing_layer $lowest \
      -top_routing_layer $highest -verbose 1
    route_markers_again $reports/drc${tag}_$round.rpt
  }

  # Fill and check
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $reports/antennas.txt]
  detailed_route -check_only -output_drc $reports/drc_final.rpt
  set channel [open $reports/drc_final.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "eco: $markers router markers, $antennas antenna violations"

  # Save before extraction, which would drop the router's patches
  write_verilog -remove_cells $fill_cells $reports/$top.v
  save_stage eco
}

# Extract at nominal, scale for each corner and time the scenes on the new parasitics
# Read again under the old names, the new files left the edited nets of this session without parasitics, and their
# limits unchecked. The scenes take them under names of their own.
proc extract_and_time {tag} {
  global reports top extraction_rules capacitance_scale
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $reports/$top.spef
  set channel [open $reports/$top.spef]
  set nominal [read $channel]
  close $channel
  dict for {corner scale} $capacitance_scale {
    set channel [open $reports/${top}_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $channel
  }
  unset nominal

  foreach corner {slow fast} {
    read_spef -name ${corner}_$tag $reports/${top}_$corner.spef
    foreach mode {func shift} {
      define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef ${corner}_$tag
    }
  }
}

source flow/lib/reroute.tcl
finish_edits $changed $merged_nets ""
extract_and_time eco

# Repair setup and the register spread again on the final extraction, where the level's settings ask for it
# The first repair and the clock balance time the nets that they change on estimates, and routing those nets costs
# the worst paths up to 0.125 ns (the rectangle's solver, 0.208 ns after the balance and 0.083 ns extracted) and
# moves the branches whose buffers the balance changed by some 0.03 ns (the L's spread, 0.192 ns at the end of the
# balance and 0.221 ns extracted). A round on the extracted layout changes few cells, whose estimates then move the
# result little: the register clocks toward the balance's window where the spread is over its target, the clocks of
# the worst paths' registers where the level balances its clocks, then the cells of the paths.
if {[info exists touch_rounds]} {
  for {set round 1} {$round <= $touch_rounds} {incr round} {
    set worst [worst_slack -max -scene slow_func]
    set need_setup [expr {[info exists touch_setup_target] && $worst < $touch_setup_target}]
    lassign [window_excess [register_arrivals [get_clocks core_clk]] 0.0 0.0] - earliest latest
    set spread [expr {$latest - $earliest}]
    set need_spread [expr {[info exists touch_spread_target] && $spread > $touch_spread_target}]
    puts [format "eco: touch-up round %d, worst setup %.3f ns, register spread %.3f ns%s%s" $round $worst $spread \
      [expr {[info exists touch_setup_target] ? [format ", setup target %.3f ns" $touch_setup_target] : ""}] \
      [expr {[info exists touch_spread_target] ? [format ", spread target %.3f ns" $touch_spread_target] : ""}]]
    if {!$need_setup && !$need_spread} break
    remove_fillers
    global_route -start_incremental
    set repaired {}
    if {[info exists touch_wire_guard]} {
      set ::balance_wire_guard $touch_wire_guard
    }
    if {$need_spread} {
      lappend repaired {*}[balance_register_clocks [get_clocks core_clk] $balance_width $balance_setup_floor \
        $balance_hold_floor]
    }
    if {$need_setup} {
      if {[info exists balance_width]} {
        lappend repaired {*}[skew_for_setup [get_clocks core_clk] $touch_setup_target $skew_hold_floor]
      }
      lappend repaired {*}[repair_setup_extracted $touch_setup_target]
    }
    unset -nocomplain ::balance_wire_guard

    # Repair hold where it fell under its target, and take back the cells that no path needs
    # The repair also pads every endpoint that meets hold narrowly: with none under the target, it put 822 buffers
    # into the rectangle.
    set merged {}
    set hold [tcl::mathfunc::min {*}[lmap scene {slow_func fast_func slow_shift fast_shift} \
      {worst_slack -min -scene $scene}]]
    if {$hold < $hold_target} {
      set held_nets [lmap net [$block_db getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
      foreach net $held_nets {
        $net setDoNotTouch 0
      }
      lappend repaired {*}[repair_hold_extracted $hold_target $setup_guard]
      lassign [recover_hold_cells $setup_guard $hold_keep {RM_IHPSG13_*}] recovered merged
      lappend repaired {*}$recovered
      foreach net $held_nets {
        if {![catch {$net getName}]} {
          $net setDoNotTouch 1
        }
      }
    }

    # Repair slew and capacitance after the round's edits, with test mode and scan enable free
    # Setup repair also sizes cells down: in the 160 MHz grade one such driver left a reply pipeline wire with an
    # edge of 2.57 ns against its limit of 2.51 ns.
    free_test_ports
    lappend repaired {*}[repair_design_extracted 10]
    read_modes
    set changed [lmap name [lsort -unique $repaired] \
      {expr {[set inst [$block_db findInst $name]] ne "NULL" ? $inst : [continue]}}]
    set merged_nets [lmap name $merged {expr {[set net [$block_db findNet $name]] ne "NULL" ? $net : [continue]}}]
    finish_edits $changed $merged_nets _touch_$round
    extract_and_time touch_$round
  }
}

# Report timing and the limits on the extracted ECO
report_scenes $reports
report_clock_skew -digits 3 > $reports/skew.txt
set violations [string trim [report_limits limits]]
puts "eco: [expr {$violations eq "" ? 0 : [llength [split $violations "\n"]]}] lines of limit violations,\
  test mode and scan enable free"

# Report the slew at the partitions' control pins
free_test_ports
set channel [open $reports/partition_pins.txt w]
foreach scene {slow_func fast_func slow_shift fast_shift} {
  foreach pin_name [control_pins] {
    lassign [pin_slew $scene $pin_name] limit slew
    puts $channel [format "%-10s %-24s slew %6.3f limit %6.3f  driver %s" $scene $pin_name $slew $limit \
      [net_driver $pin_name]]
  }
}
close $channel
read_modes
foreach mode {func shift} {
  set_mode $mode
  write_sdc $reports/${top}_$mode.sdc
}
