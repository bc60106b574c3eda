# Partition abstract
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
file mkdir $build/views
read_db $build/place/place.odb

# Write the pins and the supply straps as they lie
set lef_file $build/views/$top.lef
write_abstract_lef $lef_file

# Block the partition's routing layers over its whole outline
# The partition is not routed yet, so its own wires on Metal1 to Metal5 are
# still to come. A band two pins deep stays open at the edge for the top
# level's wires into the pins. Other layers keep the abstract's shapes.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set die [[ord::get_db_block] getDieArea]
set deepest 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set deepest [expr {max($deepest, [$box dx], [$box dy])}]
    }
  }
}
set inset [expr {2 * $deepest}]
set rect [format "RECT %.3f %.3f %.3f %.3f ;" \
  [ord::dbu_to_microns [expr {[$die xMin] + $inset}]] [ord::dbu_to_microns [expr {[$die yMin] + $inset}]] \
  [ord::dbu_to_microns [expr {[$die xMax] - $inset}]] [ord::dbu_to_microns [expr {[$die yMax] - $inset}]]]

set channel [open $lef_file]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "abstract: no obstructions in $lef_file"
}
set obstructions ""
foreach layer $routing_layers {
  append obstructions "    LAYER $layer ;\n      $rect\n"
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
