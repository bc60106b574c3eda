#!/usr/bin/env tclsh
# Drop output ports from a netlist
lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

# Take each port out of the module header
regexp -indices {module\s+[^\s(]+\s*\(([^)]*)\)\s*;} $text -> header
set names [lmap name [split [string range $text {*}$header] ","] {string trim $name}]
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set text [string replace $text {*}$header "\n    [join $kept ",\n    "]"]

# Turn each declaration into a wire
foreach port $ports {
  set count [regsub -all "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]
  if {$count != 1} {
    puts stderr "drop_ports: output $port not found in $source"
    exit 1
  }
  puts "drop_ports: $port is now a wire"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
