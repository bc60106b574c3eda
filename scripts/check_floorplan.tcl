#!/usr/bin/env tclsh
# Floorplan and scan check

set usage "usage: check_floorplan.tcl --def FILE --lef FILE.. --setup FILE --floorplan FILE --scan FILE \[--perturb WHAT\]"
set lefs {}
set perturb ""
foreach {option value} $argv {
  switch -- $option {
    --def { set def_file $value }
    --lef { lappend lefs $value }
    --setup { set setup_file $value }
    --floorplan { set floorplan_file $value }
    --scan { set scan_file $value }
    --perturb { set perturb $value }
    default { puts $usage; exit 2 }
  }
}
foreach name {def_file setup_file floorplan_file scan_file} {
  if {![info exists $name]} { puts $usage; exit 2 }
}

# Targets of the plan
set utilization_target 0.52
set utilization_range {0.50 0.60}
set bottom_ports {rx_* sample_clk sample_rst_n scan_* test_mode}
set right_ports {core_clk core_rst_n cfg_* sts_* stat_*}
set top_signal_layer Metal5
set supply_layer TopMetal1
set chain_target 16
set chain_length_limit 400
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set macro_stack {
  RM_IHPSG13_2P_256x32_c2_bm_bist FS
  RM_IHPSG13_1P_256x64_c2_bm_bist N
  RM_IHPSG13_1P_64x64_c2_bm_bist FS
  RM_IHPSG13_1P_64x64_c2_bm_bist N
}

set failures 0
proc check {name ok text} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Read the flow's settings: plain 'set NAME VALUE' lines
foreach file [list $setup_file $floorplan_file $scan_file] {
  foreach line [split [read_file $file] "\n"] {
    if {[regexp {^set\s+(\w+)\s+(\{[^\}]*\}|\S+)\s*$} $line -> name value]} {
      set setting($name) [string trim $value "{}"]
    }
  }
}
foreach name {utilization halo_x halo_y margin_y signal_layers chain_count chain_first_bit chain_limit scan_in
              scan_out lockup_master synchronizer_first_stages} {
  if {![info exists setting($name)]} {
    puts "check_floorplan: setting $name not found"
    exit 2
  }
}
puts "check_floorplan: settings from $setup_file, $floorplan_file and $scan_file"

# Read cell sizes, row height and pin directions from the LEFs
foreach lef $lefs {
  set master ""
  foreach line [split [read_file $lef] "\n"] {
    if {[regexp {^SITE\s+(\S+)} $line -> site_name]} {
      set master "SITE $site_name"
      continue
    }
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {$master eq ""} continue
    if {[regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set size($master) [list $width $height]
    } elseif {[regexp {^\s+CLASS\s+(\S+)(?:\s+(\w+))?} $line -> class subclass] && ![info exists kind($master)]} {
      set kind($master) $class
      if {$subclass eq "SPACER"} { set filler($master) 1 }
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      set current_pin $pin
    } elseif {[regexp {^\s+DIRECTION\s+(\S+)} $line -> pin_direction] && [info exists current_pin]} {
      set direction($master,$current_pin) $pin_direction
    } elseif {[regexp {^END\s+(\S+)} $line -> ended] && ($ended eq $master || "SITE $ended" eq $master)} {
      set master ""
    }
  }
}

# Read the DEF statement by statement
# Each section is read line by line and each statement parsed on its own,
# so the time grows with the file's length.
puts "check_floorplan: reading $def_file"
set dbu 1000.0
set section ""
set statement ""
set rows {}
set special_layers {}
foreach line [split [read_file $def_file] "\n"] {
  set line [string trim $line]
  if {$section eq ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set dbu [expr {double($units)}]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      lassign [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]] die_x0 die_y0 die_x1 die_y1
    } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)} $line -> site x y count step]} {
      lappend rows [list $site [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {($x + $count * $step) / $dbu}]]
    } elseif {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;} $line -> section]} {
      set statement ""
    }
    continue
  }
  if {$line eq "END $section"} {
    set section ""
    continue
  }
  append statement " " $line
  if {[string index $line end] ne ";"} continue
  set words [regexp -all -inline {\S+} $statement]
  set statement ""
  if {[lindex $words 0] ne "-"} continue
  set name [lindex $words 1]
  switch -- $section {
    COMPONENTS {
      set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM)$}]
      if {$at < 0} continue
      set cell($name) [list [lindex $words 2] [lindex $words $at] \
        [expr {[lindex $words $at+2] / $dbu}] [expr {[lindex $words $at+3] / $dbu}] [lindex $words $at+5]]
    }
    PINS {
      set net [lindex $words [lsearch $words NET]+1]
      set layer [lindex $words [lsearch $words LAYER]+1]
      set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM)$}]
      set use [expr {[lsearch $words SPECIAL] >= 0 || [lsearch $words POWER] >= 0 || [lsearch $words GROUND] >= 0 ? "supply" : "signal"}]
      set layers [lsort -unique [lmap index [lsearch -all $words LAYER] {lindex $words $index+1}]]
      if {$at < 0} continue
      set port($name) [list $layer [expr {[lindex $words $at+2] / $dbu}] [expr {[lindex $words $at+3] / $dbu}] $net $use $layers]
    }
    NETS {
      # Take the connections alone, before the first option, because the points of a routed wire look alike
      set head [lindex [split [join $words] +] 0]
      set members {}
      foreach {-> inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
        lappend members [list $inst $pin]
        set net_of($inst,$pin) $name
      }
      set net_members($name) $members
    }
    SPECIALNETS {
      foreach index [lsearch -all -regexp $words {^(ROUTED|NEW|FIXED)$}] {
        lappend special_layers [lindex $words $index+1]
      }
    }
  }
}
set special_layers [lsort -unique $special_layers]
puts "check_floorplan: [array size cell] instances, [array size port] pins, [array size net_members] nets, [llength $rows] rows"

# Core: the box of all rows, which the keep-outs cut but never shrink
set row_height [lindex $size(SITE [lindex $rows 0 0]) 1]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] + $row_height}]
set macros [lsort [lmap name [array names cell] {expr {$kind([lindex $cell($name) 0]) eq "BLOCK" ? $name : [continue]}}]]

# Move a pin of an instance from one net to another
proc move_pin {inst pin to} {
  set from $::net_of($inst,$pin)
  set ::net_members($from) [lsearch -all -inline -not -exact $::net_members($from) [list $inst $pin]]
  lappend ::net_members($to) [list $inst $pin]
  set ::net_of($inst,$pin) $to
}

# Flop whose scan input is on a net
proc flop_on {net} {
  foreach member $::net_members($net) {
    if {[lindex $member 1] eq "SCD"} { return [lindex $member 0] }
  }
  return ""
}

# Net that feeds the first flop of a chain, behind the port's buffers
proc head_net {net} {
  for {set depth 0} {$depth < 16 && [flop_on $net] eq ""} {incr depth} {
    foreach member $::net_members($net) {
      lassign $member inst pin
      if {$pin eq "A" && [info exists ::net_of($inst,X)]} {
        set net $::net_of($inst,X)
        break
      }
    }
  }
  return $net
}

# Perturb the input, to show that each check can fail
switch -- $perturb {
  "" {}
  utilization { set core_x1 [expr {2 * $core_x1 - $core_x0}] }
  keepout {
    set victim [lindex [lsort [array names cell "*\$_DFF*"]] 0]
    lassign $cell([lindex $macros 0]) master status x y orient
    lset cell($victim) 2 [expr {$x + 20}]
    lset cell($victim) 3 [expr {$y + 3.78}]
  }
  pins { lset port(rx_i\[0\]) 1 $die_x0; lset port(rx_i\[0\]) 2 [expr {$die_y1 / 2}] }
  orientation {
    set victim [lindex [lmap name $macros {expr {[string match *2P* [lindex $cell($name) 0]] ? $name : [continue]}}] 0]
    lset cell($victim) 4 N
  }
  layers { lset port(stat_ack) 0 TopMetal1 }
  chains {
    set net [head_net [lindex $port($setting(scan_in)\[0\]) 3]]
    set net_members($net) [lsearch -all -inline -not -index 1 $net_members($net) SCD]
  }
  balance {
    # Take the first three flops out of chain 0
    set head [head_net [lindex $port($setting(scan_in)\[0\]) 3]]
    for {set count 0} {$count < 3} {incr count} {
      set first [flop_on $head]
      set second [flop_on $net_of($first,Q)]
      move_pin $first SCD $net_of($first,Q)
      move_pin $second SCD $head
    }
  }
  length {
    # Join every chain to the next, through its scan-out buffer
    for {set chain 0} {$chain < $setting(chain_count) - 1} {incr chain} {
      set out_net [lindex $port($setting(scan_out)\[$chain\]) 3]
      set next_net [head_net [lindex $port($setting(scan_in)\[[expr {$chain + 1}]\]) 3]]
      set net_members($out_net) [lsearch -all -inline -not -exact $net_members($out_net) [list PIN $setting(scan_out)\[$chain\]]]
      move_pin [flop_on $next_net] SCD $out_net
    }
  }
  lockup {
    # Take the lockup latches out, joining their input and output nets
    foreach name [array names cell] {
      if {[lindex $cell($name) 0] ne $setting(lockup_master)} continue
      set input $net_of($name,D)
      set net_members($input) [lsearch -all -inline -not -exact $net_members($input) [list $name D]]
      foreach member $net_members($net_of($name,Q)) {
        if {[lindex $member 0] ne $name} { move_pin {*}$member $input }
      }
    }
  }
  synchronizer {
    # Move a synchronizer's first stage to the end of chain 0
    set stage [lindex [lsort [lmap name [array names cell] {
      expr {[matches_any $setting(synchronizer_first_stages) $name] && [info exists net_of($name,SCD)] ? $name : [continue]}
    }]] 0]
    set after [flop_on $net_of($stage,Q)]
    if {$after ne ""} { move_pin $after SCD $net_of($stage,SCD) }
    set out_net [lindex $port($setting(scan_out)\[$setting(chain_first_bit)\]) 3]
    set buffer [lindex [lsearch -inline -not -index 0 $net_members($out_net) PIN] 0]
    set tail $net_of($buffer,A)
    move_pin $buffer A $net_of($stage,Q)
    move_pin $stage SCD $tail
  }
  default { puts "check_floorplan: unknown perturbation $perturb"; exit 2 }
}
if {$perturb ne ""} { puts "check_floorplan: input perturbed ($perturb)" }

# Utilization: cells and macros over the core, without fill and decap cells
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set area 0.0
set fillers 0
foreach name [array names cell] {
  set master [lindex $cell($name) 0]
  if {[info exists filler($master)]} {
    incr fillers
    continue
  }
  lassign $size($master) width height
  set area [expr {$area + $width * $height}]
}
set utilization [expr {$area / $core_area}]
lassign $utilization_range low high
check utilization [expr {$utilization >= $low && $utilization <= $high && $setting(utilization) == $utilization_target}] \
  [format "%.1f%% of %.0f um2 (%.0f to %.0f%%), floorplan sized at %.0f%%, %d fill cells left out" \
    [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $setting(utilization)}] \
    $fillers]

# Macro boxes in microns, turned as placed
proc box_of {name} {
  lassign $::cell($name) master status x y orient
  lassign $::size($master) width height
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Keep-outs: no cell inside a macro or its halo
set intruders {}
foreach name [array names cell] {
  if {$name in $macros} continue
  lassign $cell($name) master status x y
  lassign $size($master) width height
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {$x < $x1 + $setting(halo_x) - 0.001 && $x + $width > $x0 - $setting(halo_x) + 0.001 &&
        $y < $y1 + $setting(halo_y) - 0.001 && $y + $height > $y0 - $setting(halo_y) + 0.001} {
      lappend intruders "$name in $macro"
    }
  }
}
check keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo of $setting(halo_x) x $setting(halo_y) um [lrange $intruders 0 2]"

# Pin sides
set misplaced {}
foreach name [array names port] {
  lassign $port($name) layer x y net use
  if {$use eq "supply"} continue
  set base [regsub {\[\d+\]$} $name ""]
  if {[matches_any $bottom_ports $base]} {
    if {abs($y - $die_y0) > 1.0} { lappend misplaced $name }
  } elseif {[matches_any $right_ports $base]} {
    if {abs($x - $die_x1) > 1.0 || $y < ($die_y0 + $die_y1) / 2} { lappend misplaced $name }
  } else {
    lappend misplaced $name
  }
}
check pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange [lsort $misplaced] 0 3]"

# Macro orientation and order, from the bottom edge up
set faults {}
set stack {}
foreach name $macros {
  lassign $cell($name) master status x y orient
  lassign [box_of $name] x0 y0 x1 y1
  lappend stack [list $y0 $master $orient $name]
  if {$status ni {FIXED FIRM}} { lappend faults "$name not fixed" }
}
set stack [lsort -real -index 0 $stack]
set order [concat {*}[lmap entry $stack {lrange $entry 1 2}]]
if {$order ne [concat {*}$macro_stack]} { lappend faults "stack is $order" }
if {[llength $stack] && abs([lindex $stack 0 0] - $die_y0 - $setting(margin_y)) > 0.01} {
  lappend faults "capture macro not on the bottom edge"
}
check macros [expr {[llength $faults] == 0}] "[llength $macros] macros [join $faults {; }]"

# Routing layers: signals up to Metal5, supply pins on TopMetal1
set faults {}
lassign [split $setting(signal_layers) -] lowest highest
if {[lsearch $metal_order $highest] > [lsearch $metal_order $top_signal_layer]} {
  lappend faults "flow routes signals up to $highest"
}
foreach name [array names port] {
  lassign $port($name) layer x y net use layers
  if {$use eq "supply"} {
    if {$layers ne [list $supply_layer]} { lappend faults "supply pin $name on $layers" }
  } elseif {[lsearch $metal_order $layer] > [lsearch $metal_order $top_signal_layer]} {
    lappend faults "pin $name on $layer"
  }
}
foreach layer $special_layers {
  if {[lsearch $metal_order $layer] > [lsearch $metal_order $supply_layer]} { lappend faults "supply wire on $layer" }
}
check layers [expr {[llength $faults] == 0}] \
  "signals $setting(signal_layers), supply on [join $special_layers {, }] [join [lrange $faults 0 2] {; }]"

# Clock domain of a flop: follow its clock net back through buffers and
# clock gates to a port
proc domain_of {inst} {
  set net $::net_of($inst,CLK)
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach member $::net_members($net) {
      lassign $member name pin
      if {$name eq "PIN"} { return $pin }
      set master [lindex $::cell($name) 0]
      if {[info exists ::direction($master,$pin)] && $::direction($master,$pin) eq "OUTPUT"} { set driver $name }
    }
    if {$driver eq ""} { return "" }
    set master [lindex $::cell($driver) 0]
    set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
    set net $::net_of($driver,$input)
  }
  return ""
}

# Next element of a chain from a net: the scan input of a flop, a lockup latch or the scan output port
# Repair may have rebuilt the path with buffers, delay cells or inverter pairs, so all are followed, and an element
# reached through an odd number of inverters counts as a break.
proc next_of {net chain} {
  set out_port "$::setting(scan_out)\[[expr {$::setting(chain_first_bit) + $chain}]\]"
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$entry in $seen || ![info exists ::net_members($net)]} continue
    lappend seen $entry
    foreach member $::net_members($net) {
      lassign $member name pin
      if {$name eq "PIN" && $pin eq $out_port && !$inverted} { return [list port $pin] }
      if {$name eq "PIN"} continue
      set master [lindex $::cell($name) 0]
      if {$pin eq "SCD" && !$inverted} {
        lappend found [list flop $name]
      } elseif {$pin eq "D" && $master eq $::setting(lockup_master) && !$inverted} {
        lappend found [list latch $name]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master] && [info exists ::net_of($name,X)]} {
        lappend queue [list $::net_of($name,X) $inverted]
      } elseif {$pin eq "A" && [regexp {^sg13g2_inv_} $master] && [info exists ::net_of($name,Y)]} {
        lappend queue [list $::net_of($name,Y) [expr {!$inverted}]]
      }
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return [list none [llength $found]]
}

# Chains: trace each from its scan input to its scan output
set lengths {}
set faults {}
set lockup_faults {}
set synchronizer_ends {}
set on_chain {}
for {set chain 0} {$chain < $setting(chain_count)} {incr chain} {
  set bit [expr {$setting(chain_first_bit) + $chain}]
  if {![info exists port($setting(scan_in)\[$bit\])]} {
    lappend faults "no port $setting(scan_in)\[$bit\]"
    lappend lengths 0
    continue
  }
  set net [lindex $port($setting(scan_in)\[$bit\]) 3]
  set length 0
  set last ""
  set last_domain ""
  set latched 0
  while {$length <= [array size cell]} {
    lassign [next_of $net $chain] step name
    if {$step eq "port"} break
    if {$step eq "none"} { lappend faults "chain $chain breaks after $length flops"; break }
    if {$step eq "latch"} {
      set latched 1
      set net $net_of($name,Q)
      continue
    }
    set domain [domain_of $name]
    if {$last_domain ne "" && $domain ne $last_domain && !$latched} {
      lappend lockup_faults "chain $chain from $last_domain to $domain at $name"
    }
    set latched 0
    set last_domain $domain
    set last $name
    lappend on_chain $name
    incr length
    set net $net_of($name,Q)
  }
  lappend lengths $length
  if {[matches_any $setting(synchronizer_first_stages) $last]} { lappend synchronizer_ends "chain $chain ends on $last" }
}
# Spare flops stay off the chains and are counted apart
set scan_flops [lmap name [array names cell] {expr {[info exists direction([lindex $cell($name) 0],SCD)] ? $name : [continue]}}]
foreach name $on_chain { set chained($name) 1 }
set spare_flops [lsort [lmap name $scan_flops {expr {[string match spare_* $name] && ![info exists chained($name)] ? $name : [continue]}}]]
set missing [lmap name $scan_flops {expr {[info exists chained($name)] || $name in $spare_flops ? [continue] : $name}}]

set total [tcl::mathop::+ 0 {*}$lengths]
set mean [expr {$total / double(max(1, [llength $lengths]))}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set spread [expr {max($longest - $mean, $mean - $shortest)}]
check chain-count [expr {[llength $faults] == 0 && $setting(chain_count) == $chain_target}] \
  "$setting(chain_count) chains of $chain_target from scan_in to scan_out [join [lrange $faults 0 2] {; }]"
check chain-cover [expr {[llength $missing] == 0}] \
  "[llength $on_chain] of [expr {[llength $scan_flops] - [llength $spare_flops]}] scan flops on a chain\
  ([llength $spare_flops] spare flops apart) [lrange $missing 0 2]"
if {[llength $spare_flops]} { puts "check_floorplan: spare flops off the chains: [join $spare_flops {, }]" }
check chain-balance [expr {$spread <= 1.0}] [format "lengths %d to %d, mean %.2f" $shortest $longest $mean]
check chain-length [expr {$longest <= $chain_length_limit && $setting(chain_limit) <= $chain_length_limit}] \
  "longest $longest of $chain_length_limit"
check lockups [expr {[llength $lockup_faults] == 0}] \
  "domain changes without a lockup latch: [llength $lockup_faults] [lrange $lockup_faults 0 1]"
check sync-ends [expr {[llength $synchronizer_ends] == 0}] \
  "chains ending on a synchronizer's first stage: [llength $synchronizer_ends] [lrange $synchronizer_ends 0 1]"

puts "check_floorplan: $failures checks failed"
exit [expr {$failures > 0}]
