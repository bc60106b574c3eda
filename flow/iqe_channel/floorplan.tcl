# Channel floorplan

set db [ord::get_db]
set block_db [ord::get_db_block]

# Find the macros
proc macro_named {pattern} {
  set found {}
  foreach inst [$::block_db getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

set capture [macro_named capture_mem.*]
set accum [macro_named accum_mem.*]
set bank0 [macro_named g_bank*0*.bank_mem.*]
set bank1 [macro_named g_bank*1*.bank_mem.*]

# Sum the areas of synthesis
# Each flop counts at the size of its scan twin, which takes its place
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The macro stack sets the height: from the bottom edge, capture, band A,
# the accumulator and bank0 back to back, band B, and bank1 at the top
# edge. Cells and macros then fill 52% of the core, which sets the width.
# Band heights are whole rows. Each holds its read data registers (four
# rows at each pin edge), the delay cells of the write pins and its
# datapath, and together they bring the core to the plan's height.
set utilization 0.52
set row_height 3.78
set site_width 0.48
set band_a 226.8
set band_b 226.8
set back_gap 15.12
set margin_x 4.80
set margin_y 3.78

proc rows_for {height} {
  expr {ceil($height / $::row_height - 1e-6) * $::row_height}
}

set capture_height [rows_for [macro_height $capture]]
set accum_height [rows_for [macro_height $accum]]
set bank0_height [rows_for [macro_height $bank0]]
set bank1_height [rows_for [macro_height $bank1]]
set core_height [expr {$capture_height + $band_a + $accum_height + $back_gap + $bank0_height + $band_b + $bank1_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Take a given width instead, where a grade of the partition must keep another grade's outline
if {[info exists fixed_core_width]} {
  set core_width $fixed_core_width
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make tracks on the cells' grid
# The cells' pins lie on a 0.48 um grid across and 0.42 um along the rows,
# so Metal1 to Metal5 take those pitches in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Stack the macros on the left edge
# Every signal pin of these macros lies on the bottom edge in R0. Capture
# (pins up) and the accumulator (pins down) face band A, which holds the
# capture read, window and accumulate logic. Bank0 (pins up) and bank1
# (pins down) face band B across the butterfly. The control column on the
# right joins the bands and meets the configuration and statistics pins.
set left $margin_x
set capture_y $margin_y
set accum_y [expr {$capture_y + $capture_height + $band_a}]
set bank0_y [expr {$accum_y + $accum_height + $back_gap}]
set bank1_y [expr {$margin_y + $core_height - [macro_height $bank1]}]
place_macro -macro_name [$capture getName] -location [list $left $capture_y] -orientation MX
place_macro -macro_name [$accum getName] -location [list $left $accum_y] -orientation R0
place_macro -macro_name [$bank0 getName] -location [list $left $bank0_y] -orientation MX
place_macro -macro_name [$bank1 getName] -location [list $left $bank1_y] -orientation R0
foreach inst [list $capture $accum $bank0 $bank1] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep rows off the macros
# Rows stop a halo short of every macro, which also clears the narrow gap
# between the accumulator and bank0.
set halo_x 5.28
set halo_y 7.56
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the read data registers at the pin edges
# A macro's read data comes over 5 ns after the clock, so its register
# sits in the first rows beyond the halo, under its output pin. Rows fill
# from the macro outwards at the width of the scan flop.
set read_data_pins {[AB]_DOUT*}
foreach inst [list $capture $accum $bank0 $bank1] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set first_row [expr {ceil(([ord::dbu_to_microns [$box yMax]] + $halo_y - $margin_y) / $row_height)}]
    set step 1
  } else {
    set first_row [expr {floor(([ord::dbu_to_microns [$box yMin]] - $halo_y - $row_height - $margin_y) / $row_height)}]
    set step -1
  }
  set registers {}
  foreach pin [$inst getITerms] {
    if {![string match $read_data_pins [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_twins [[$register getMaster] getName]]} {
        lappend registers [list [ord::dbu_to_microns [lindex [$pin getAvgXY] 1]] $register]
      }
    }
  }
  set row_ends {}
  foreach entry [lsort -real -index 0 $registers] {
    lassign $entry pin_x register
    set twin [$db findMaster [dict get $scan_twins [[$register getMaster] getName]]]
    set width [ord::dbu_to_microns [$twin getWidth]]
    set x [expr {round(($pin_x - $width / 2 - $margin_x) / $site_width) * $site_width + $margin_x}]
    set x [expr {min(max($x, $margin_x), $margin_x + $core_width - $width)}]
    for {set row 0} {$row < 4} {incr row} {
      if {![dict exists $row_ends $row] || [dict get $row_ends $row] <= $x} break
    }
    if {$row == 4} {
      set x [dict get $row_ends 3]
      set row 3
    }
    dict set row_ends $row [expr {$x + $width}]
    set row_index [expr {int($first_row) + $row * $step}]
    set y [expr {$margin_y + $row_index * $row_height}]
    $register setOrient [expr {($row_index % 2) ? "MX" : "R0"}]
    $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $register setPlacementStatus FIRM
  }
  puts "floorplan: [llength $registers] read data registers at the pin edge of [$inst getName]"
}

# Place the pins by edge
# Samples, sample clock and reset, and test pins enter on the bottom edge
# to the right of the capture macro. The core clock, reset, configuration,
# status and statistics pins take the upper half of the right edge.
set capture_right [ord::dbu_to_microns [[$capture getBBox] xMax]]
set bottom_pins [get_ports {rx_* sample_clk sample_rst_n scan_* test_mode}]
set right_pins [get_ports {core_clk core_rst_n cfg_* sts_* stat_*}]
set_io_pin_constraint -pin_names $bottom_pins \
  -region bottom:[expr {$capture_right + 20}]-[expr {$die_width - 20}]
set_io_pin_constraint -pin_names $right_pins \
  -region right:[expr {$die_height / 2}]-[expr {$die_height - 20}]

# Keep the statistics replies and the status words each in one block, in bit order
# The top level sets its port registers out in the order of these pins and runs their wires up the channel beside
# the partition into the band above it. Left to the pin placer, the blocks interleaved in another order with each
# netlist, and the wires of channel 2 crossed where they turn into the band until the top level's routes no longer
# closed there.
set reply_pins {}
foreach bus {stat_rdata stat_count} width {64 12} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend reply_pins [get_ports "$bus\[$bit\]"]
  }
}
lappend reply_pins [get_ports stat_ack]
set_io_pin_constraint -group -order -pin_names $reply_pins
set status_pins [get_ports sts_done]
foreach bus {sts_frames sts_grid_span sts_max_cycles} width {16 16 12} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend status_pins [get_ports "$bus\[$bit\]"]
  }
}
set_io_pin_constraint -group -order -pin_names $status_pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# Power grid
# Metal1 rails, and TopMetal1 straps in VDD and VSS pairs that carry the
# block pins. Between the pairs about 94 um of TopMetal1 stays free for the
# top level's own straps and signals. Metal5 straps over each macro join its
# Metal4 supply pins (VDD!, VDDARRAY! and VSS!) to the TopMetal1 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 100.8 -offset 13.12 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 1.8 -spacing 1.8 -pitch 14.0 -offset 3.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
pdngen
