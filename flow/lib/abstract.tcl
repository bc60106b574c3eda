# Partition abstract
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
file mkdir $build/views
read_db $build/route/route.odb

# Write the pins and the supply straps as they lie
set lef_file $build/views/$top.lef
write_abstract_lef $lef_file

# Block the partition's routing layers over its whole outline
# Metal1 to Metal5 are filled with the partition's wires. A layer stays open
# only in a band two pins deep along an edge where it carries pins, for the
# top level's wires into them; the pins' vias up to the next layer lie in
# that band, so the band never opens on another layer. TopMetal1 keeps the
# straps alone as obstructions, so its free tracks stay open to the top level.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set deepest 0
set pin_edges {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set deepest [expr {max($deepest, [$box dx], [$box dy])}]
      set layer [[$box getTechLayer] getName]
      foreach {edge touches} [list left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
          bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]] {
        if {$touches} {
          dict set pin_edges $layer $edge 1
        }
      }
    }
  }
}
set inset [expr {2 * $deepest}]
set obstructions ""
foreach layer $routing_layers {
  set edges [expr {[dict exists $pin_edges $layer] ? [dict keys [dict get $pin_edges $layer]] : {}}]
  set x0 [expr {[$die xMin] + ("left" in $edges ? $inset : 0)}]
  set y0 [expr {[$die yMin] + ("bottom" in $edges ? $inset : 0)}]
  set x1 [expr {[$die xMax] - ("right" in $edges ? $inset : 0)}]
  set y1 [expr {[$die yMax] - ("top" in $edges ? $inset : 0)}]
  append obstructions [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $layer \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  puts "abstract: $layer open along [expr {[llength $edges] ? [join $edges {, }] : {no edge}}]"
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
puts "abstract: $lef_file, inset [ord::dbu_to_microns $inset] um"
