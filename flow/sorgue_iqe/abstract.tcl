# Top-level abstract
source flow/lib/setup.tcl
source flow/lib/cover.tcl
file mkdir $build/views
read_db $build/eco/eco.odb

# Write the pins, the supply taps among them, as they lie
set lef_file $build/views/$top.lef
write_abstract_lef $lef_file

# Split the L into its two arms
# The outline is the bounding box less the notch at its upper right, where the
# correction filter and its grid lie. Every layer is the block's own over the
# arms and free over the notch.
set block_db [ord::get_db_block]
set die_box [$block_db getDieArea]
set points {}
foreach point [[$block_db getDieAreaPolygon] getPoints] {
  lappend points $point
}
# The rectangle derivative's outline is one arm.
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $xs] == 2 && [llength $ys] == 2} {
  set arms [list [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]]
  puts "abstract: rectangular outline"
} else {
  set notch_x [lindex $xs 1]
  set notch_y [lindex $ys 1]
  set arms [list \
    [list [$die_box xMin] [$die_box yMin] [$die_box xMax] $notch_y] \
    [list [$die_box xMin] $notch_y $notch_x [$die_box yMax]]]
  puts [format "abstract: notch right of %.2f um and above %.2f um" [ord::dbu_to_microns $notch_x] \
    [ord::dbu_to_microns $notch_y]]
}

# Open a window at each pin, out to the outline
# A pin that stands inside the outline, as the tap link pins do by 0.5 um,
# gets its window stretched to the nearest edge, so that a wire of the chip can
# reach it from outside. Each window is one minimum spacing wider than the pin.
proc window {box spacing arms} {
  lassign $box x0 y0 x1 y1
  set best ""
  foreach arm $arms {
    lassign $arm ax0 ay0 ax1 ay1
    if {$x0 < $ax0 || $x1 > $ax1 || $y0 < $ay0 || $y1 > $ay1} continue
    foreach {side distance} [list left [expr {$x0 - $ax0}] right [expr {$ax1 - $x1}] bottom [expr {$y0 - $ay0}] \
      top [expr {$ay1 - $y1}]] {
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $side $distance $arm]
      }
    }
  }
  lassign $best side distance arm
  lassign $arm ax0 ay0 ax1 ay1
  switch $side {
    left { return [list $ax0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]] }
    right { return [list $x0 [expr {$y0 - $spacing}] $ax1 [expr {$y1 + $spacing}]] }
    bottom { return [list [expr {$x0 - $spacing}] $ay0 [expr {$x1 + $spacing}] $y1] }
    top { return [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $ay1] }
  }
}

set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set windows {}
foreach bterm [$block_db getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict lappend windows [$layer getName] [window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$layer getSpacing] $arms]
    }
  }
}

# Block every layer over both arms but at the pin windows
set obstructions "    LAYER OVERLAP ;\n      POLYGON"
foreach point $points {
  append obstructions [format " %.3f %.3f" {*}[lmap value $point {ord::dbu_to_microns $value}]]
}
append obstructions " ;\n"
foreach layer $routing_layers {
  set holes [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  append obstructions "    LAYER $layer ;\n"
  set count 0
  foreach arm $arms {
    foreach box [cover_around $arm $holes x] {
      lassign $box x0 y0 x1 y1
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      incr count
    }
  }
  puts "abstract: $layer blocked in $count pieces around [llength $holes] pin windows"
}

# Put the cover in place of the obstructions as written
set channel [open $lef_file]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "abstract: no obstructions in $lef_file"
}
set text "[string range $text 0 [expr {$start + 6}]]$obstructions[string range $text [expr {$end + 1}] end]"
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "abstract: $lef_file"
