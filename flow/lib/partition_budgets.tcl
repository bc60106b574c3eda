# Partition inputs against the wires that reach them
source flow/lib/setup.tcl
open_stage $build/place/place.odb
estimate_parasitics -placement
set out $build/place/partition_budgets.txt
set block_db [ord::get_db_block]

# Read each partition input's setup slack in the functional mode and the distance from its driver
# A partition input's setup check in the view is its budget, so the slack is what the top level's wire leaves of it.
# Test mode and scan enable are held by case analysis and read as unconstrained.
set rows {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "iqe_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match *_clk [[$iterm getMTerm] getName]]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_max]
    lassign [$iterm getAvgXY] found x y
    set distance 0.0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} group
    lappend rows [list [$inst getName] $group $slack [ord::dbu_to_microns $distance]]
  }
}

# Write the worst slack and the longest wire of each pin group of each partition
set groups [dict create]
foreach row $rows {
  lassign $row inst group slack distance
  set key "$inst $group"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 1e9 0.0 0]
  }
  lassign [dict get $groups $key] worst longest count
  if {[string is double -strict $slack] && $slack < $worst} {
    set worst $slack
  }
  dict set groups $key [list $worst [expr {max($longest, $distance)}] [incr count]]
}
set channel [open $out w]
dict for {key value} $groups {
  lassign $key inst group
  lassign $value worst longest count
  set slack_text [expr {$worst > 1e8 ? "unconstrained" : [format "%.3f ns" $worst]}]
  puts $channel [format "%-11s %-16s %3d pins  worst slack %13s  longest wire %7.1f um" $inst $group $count $slack_text \
    $longest]
}
close $channel
puts "budgets: [llength $rows] partition inputs in $out"
