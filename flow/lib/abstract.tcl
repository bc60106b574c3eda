# Partition abstract
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
file mkdir $build/views
set stage $::env(VIEW_STAGE)
read_db $build/$stage/$stage.odb

# Write the pins and the supply straps as they lie
set lef_file $build/views/$top.lef
write_abstract_lef $lef_file

source flow/lib/cover.tcl

# Block the partition's routing layers everywhere but at the signal pins
# Metal1 to Metal5 hold the partition's wires right up to its edge, pin stubs
# and their neighbours included, so a top-level wire may reach a pin only
# through its face on the edge. Each pin keeps a window one minimum spacing
# wider than itself along the edge, because the router counts an obstruction
# that abuts the pin's sides as a spacing fault against the wire that lands on
# it. No other net of the partition comes that close to a pin. TopMetal1 keeps
# the straps alone as obstructions, so its free tracks stay open to the top
# level.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block_db [ord::get_db_block]
set die_box [$block_db getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set windows {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set along_x [expr {[$box yMin] == [lindex $die 1] || [$box yMax] == [lindex $die 3]}]
      set grow_x [expr {$along_x ? $spacing : 0}]
      set grow_y [expr {$along_x ? 0 : $spacing}]
      dict lappend windows [$layer getName] [list [expr {max([$box xMin] - $grow_x, [lindex $die 0])}] \
        [expr {max([$box yMin] - $grow_y, [lindex $die 1])}] [expr {min([$box xMax] + $grow_x, [lindex $die 2])}] \
        [expr {min([$box yMax] + $grow_y, [lindex $die 3])}]]
    }
  }
}
set obstructions ""
foreach layer $routing_layers {
  set holes [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  set boxes [cover_around $die $holes x]
  set across [cover_around $die $holes y]
  if {[llength $across] < [llength $boxes]} {
    set boxes $across
  }
  append obstructions "    LAYER $layer ;\n"
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  puts "abstract: $layer blocked in [llength $boxes] pieces around [llength $holes] pin windows"
}

set channel [open $lef_file]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "abstract: no obstructions in $lef_file"
}
set keep 0
foreach line [split [string range $text [expr {$start + 7}] $end] "\n"] {
  if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set keep [expr {$layer ni $routing_layers}]
  }
  if {$keep && [string trim $line] ne ""} {
    append obstructions "$line\n"
  }
}
set text "[string range $text 0 [expr {$start + 6}]]$obstructions[string range $text [expr {$end + 1}] end]"

set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "abstract: $lef_file"
