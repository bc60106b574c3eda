# Channel ECO on the routed layout
source flow/lib/setup.tcl
source flow/lib/eco_timing.tcl
source flow/$block/route.tcl
set reports $build/eco
file mkdir $reports

# Timing margins
# Flat timing across both levels loses a few ps of hold inside the partition, and the top level must still find at
# least 0.03 ns beyond the 0.05 ns hold uncertainty there, so hold aims at 0.08 ns in every scene. Hold cells are
# taken back from paths with less than 0.30 ns of setup slack, and hold repair keeps that much where it can.
set setup_target 0.25
set hold_target 0.08
set setup_guard 0.30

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
report_scenes $reports/routed

# Report slew, capacitance and fanout with test mode and scan enable free
# Case analysis holds both ports in each mode and leaves the nets behind them out of the limit checks, though they
# switch on the tester. It is lifted for these reports alone.
proc report_limits {name} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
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

# Collect the drivers of the nets over a limit
# Slew is reported at the loads, capacitance and fanout at the driver.
set limits [report_limits limits_routed]
set section ""
set drivers {}
set crowded {}
foreach line [split $limits "\n"] {
  if {[regexp {^max (\S+)} $line -> section]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name limit]} continue
  if {$section eq "slew"} {
    set driver [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  if {$section eq "fanout"} {
    dict set crowded $pin_name [expr {int($limit)}]
  } elseif {[llength [get_pins -quiet $pin_name]]} {
    dict set drivers $pin_name [get_property [get_nets -of_objects [get_pins $pin_name]] capacitance]
  }
}
puts "eco: [dict size $drivers] drivers over a slew or capacitance limit, [dict size $crowded] over a fanout limit"

# Open the routed layout for edits
remove_fillers
global_route -start_incremental
set changed {}
set touched {}

# Size up or buffer each driver over its slew or capacitance limit
# The drive is the smallest that keeps the extracted load under half of its capacitance limit, which keeps the
# slew of every pin on the net well under its own limit at the slow corner. The kit's buffers and inverters allow
# 0.3 pF for each unit of drive. A buffer or inverter takes that drive itself, any other driver gets a buffer of
# that drive beside it, which takes over every load. The output port buffers are sized here when the outputs
# carry the top level's long wires.
set load_share 0.5
set limit_per_drive 0.3
set drive_sizes {1 2 4 8 16}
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
    lappend changed [$inst getName]
    puts [format "eco: %s sized from %s to %s for %.3f pF" [$inst getName] $master ${family}_$size $load]
    continue
  }
  lassign [$pin getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_$size -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_buffer_$index \
    -net_name eco_net_$index]
  lappend changed [get_full_name $buffer]
  puts [format "eco: %s buffered by %s (sg13g2_buf_%d) for %.3f pF" $pin_name [get_full_name $buffer] $size $load]
  incr index
}

# Share the loads of each driver over its fanout limit among buffers
# The loads are taken in order across the die, in groups up to the limit, and each group gets a buffer at its
# middle. A clock net is left to the tree and only reported.
set fanout_buffer sg13g2_buf_2
set index 0
dict for {pin_name limit} $crowded {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: clock net [$net getName] over its fanout limit of $limit, left as it is"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [sta::db_to_sta_pin $iterm]]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set group [lrange $loads $first [expr {$first + $limit - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $fanout_buffer -load_pins [lmap load $group {lindex $load 2}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_fanout_$index \
      -net_name eco_fanout_net_$index]
    lappend changed [get_full_name $buffer]
    incr index
  }
  puts "eco: $pin_name shares [llength $loads] loads among buffers of $limit"
}

# Repair setup and hold on the extracted wires, then take back every hold cell that no path needs
# A hold cell goes when every path through it keeps 0.10 ns of hold without it at both corners in both modes, a
# little over the repair's target, since the wires that its removal joins are timed on estimates until the layout is
# extracted again. Taken back before the repair, cells went in again at the same places.
lappend changed {*}[repair_setup_extracted $setup_target]
lappend changed {*}[repair_hold_extracted $hold_target $setup_guard]
set hold_keep 0.10
lassign [recover_hold_cells $setup_guard $hold_keep] recovered merged
lappend changed {*}$recovered
lappend touched {*}$merged


# Legalize the changed cells alone
# Every other cell is locked, so that no routed cell moves under its wires.
set changed [lsort -unique [lmap name $changed {
  expr {[set inst [$block_db findInst $name]] ne "NULL" ? $inst : [continue]}
}]]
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

# Take the wires off every net of a changed cell and every net that lost a hold cell, and route them again
set touched [lmap name $touched {expr {[set net [$block_db findNet $name]] ne "NULL" ? $net : [continue]}}]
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
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
source flow/lib/reroute.tcl
route_markers_again $reports/drc.rpt

# Repair the antennas of the new wires, and route again, at most three rounds
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "eco: round $round, $antennas antenna violations"
  if {$antennas == 0} break
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/drc_$round.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -verbose 1
  route_markers_again $reports/drc_$round.rpt
}

# Fill and check
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/antennas.txt]
drt::check_drc -output_file $reports/drc_final.rpt
set channel [open $reports/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers router markers, $antennas antenna violations"

# Save before extraction, which would drop the router's patches
write_verilog -remove_cells $fill_cells $reports/$top.v
save_stage eco

# Extract at nominal and scale for each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/$top.spef
set channel [open $reports/$top.spef]
set nominal [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
  error "eco: $reports/$top.spef has no capacitance unit of 1 PF"
}
dict for {corner scale} $capacitance_scale {
  set channel [open $reports/${top}_$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $channel
}
unset nominal

# Time the scenes again on the new parasitics
# Read under the old names, the new files would leave the nets edited in this session without parasitics. The
# scenes take them under names of their own.
foreach corner {slow fast} {
  read_spef -name ${corner}_eco $reports/${top}_$corner.spef
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef ${corner}_eco
  }
}
report_scenes $reports
report_clock_skew -digits 3 > $reports/skew.txt
set violations [string trim [report_limits limits]]
puts "eco: [expr {$violations eq "" ? 0 : [llength [split $violations "\n"]]}] lines of limit violations,\
  test mode and scan enable free"

# Write each mode's constraints as read on the final layout
foreach mode {func shift} {
  set_mode $mode
  write_sdc $reports/${top}_$mode.sdc
}
