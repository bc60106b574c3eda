#!/usr/bin/env tclsh
# Top-level floorplan check

set usage "usage: check_floorplan_top.tcl --def FILE --lef FILE.. --setup FILE --floorplan FILE --pdn FILE\
  --place FILE --scan FILE --chains FILE --sources FILE \[--layout placed|final\] \[--perturb WHAT\]"
set lefs {}
set perturb ""
set layout placed
if {[llength $argv] % 2} { puts $usage; exit 2 }
foreach {option value} $argv {
  switch -- $option {
    --def { set def_file $value }
    --lef { lappend lefs $value }
    --setup { set setup_file $value }
    --floorplan { set floorplan_file $value }
    --pdn { set pdn_file $value }
    --place { set place_file $value }
    --scan { set scan_file $value }
    --chains { set chains_file $value }
    --sources { set sources_file $value }
    --perturb { set perturb $value }
    --layout { set layout $value }
    default { puts $usage; exit 2 }
  }
}
set inputs {def_file setup_file floorplan_file pdn_file place_file scan_file chains_file sources_file}
foreach name $inputs {
  if {![info exists $name]} { puts $usage; exit 2 }
}
if {![llength $lefs] || $layout ni {placed final}} { puts $usage; exit 2 }
set perturbations {outline partitions gaps region memories pins utilization keepout layers scan chains taps}
if {$perturb ne "" && $perturb ni $perturbations} {
  puts "check_floorplan_top: unknown perturbation $perturb, one of: $perturbations"
  exit 2
}

# Stop at once on an input that cannot be read
proc give_up {text} {
  puts "check_floorplan_top: $text"
  puts "FLOORPLAN-TOP FAIL"
  exit 1
}
foreach file [concat [lmap name $inputs {set $name}] $lefs] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# Targets
set partition_places {u_channel0 R0 u_channel1 MY u_channel2 MY u_channel3 R0}
set partition_master iqe_channel
set gap_limit 50.0
set region_least 650.0
set memory_master RM_IHPSG13_1P_256x48_c2_bm_bist
set memory_names {u_est_mem u_tap_mem}
set edge_ports {
  bottom {rx_* sample_clk sample_rst_n scan_* test_mode}
  left {reg_* core_clk core_rst_n}
  notch {tap_*}
}
# The region is sized for its own cells at the placement density, which bounds its fill from above once placed. Below
# half full, much of the region's logic has been placed outside it. After placement the flow only adds or resizes cells
# in place: in run signoff-01 the clock tree took 1.98 points of the region's rows, repair after the tree 0.27, hold
# cells 0.64, antenna diodes and the ECO 0.10, so the final layout may hold 3 points more.
set utilization_least 0.50
set utilization_after_placement 0.03
set top_signal_layer TopMetal1
set supply_layer TopMetal2
set chain_target 8
set chain_first_target 64
set chain_length_limit 400
set supply_nets {VDD VSS}
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set eps 0.001

# Orientation names of the DEF and of the flow
set flow_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

set failures 0
set results {}
proc report {name ok text} {
  puts [format "%-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
  lappend ::results $name
  if {!$ok} { incr ::failures }
}

# Run one item: its script ends with a list of verdict and text, and an error in it fails the item
proc item {name script} {
  if {[catch {uplevel #0 $script} result]} {
    report $name 0 "could not be checked: [lindex [split $result \n] 0]"
  } else {
    report $name {*}$result
  }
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

proc first {items count} {
  if {[llength $items] > $count} { return "[lrange $items 0 [expr {$count - 1}]] ..." }
  return $items
}

# Turn a vector by a DEF orientation
proc turn {orient x y} {
  switch -- $orient {
    N { list $x $y }
    S { list [expr {-$x}] [expr {-$y}] }
    W { list [expr {-$y}] $x }
    E { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
    default { error "unknown orientation $orient" }
  }
}

# Box in microns of a pin shape given in DEF units about its placed point
proc pin_box {px py orient x0 y0 x1 y1} {
  lassign [turn $orient $x0 $y0] ax ay
  lassign [turn $orient $x1 $y1] bx by
  lmap value [list [expr {$px + min($ax, $bx)}] [expr {$py + min($ay, $by)}] \
    [expr {$px + max($ax, $bx)}] [expr {$py + max($ay, $by)}]] {expr {$value / $::dbu}}
}

# Box of a placed instance
proc box_of {name} {
  lassign $::cell($name) master status x y orient
  lassign $::size($master) width height
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - $::eps && $bx0 < $ax1 - $::eps && $ay0 < $by1 - $::eps && $by0 < $ay1 - $::eps}
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ix0 >= $ox0 - $::eps && $iy0 >= $oy0 - $::eps && $ix1 <= $ox1 + $::eps && $iy1 <= $oy1 + $::eps}
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc um {value} { format %.2f $value }

# Verdict of an item: its summary, and the first faults where there are any
proc verdict {faults summary} {
  if {![llength $faults]} { return [list 1 $summary] }
  list 0 "$summary: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]: [join [first $faults 4] {; }]"
}

# Read the flow's settings: plain 'set NAME VALUE' lines, the first of each name
set setting_files [dict create $setup_file {signal_layers} \
  $floorplan_file {edge bottom_band gap inset halo memory_band} \
  $pdn_file {tm2_width tm2_pitch} \
  $place_file {place_density} \
  $scan_file {scan_in scan_out chain_count chain_first_bit chain_limit lockup_master}]
dict for {file names} $setting_files {
  foreach line [split [read_file $file] "\n"] {
    if {[regexp {^\s*set\s+(\w+)\s+(\{[^\}]*\}|\S+)\s*$} $line -> name value] && ![info exists setting($name)]} {
      set setting($name) [string trim $value "{}"]
    }
  }
  foreach name $names {
    if {![info exists setting($name)]} { give_up "setting $name not found in $file" }
  }
}

# Read the row cut and the memories' orientations from the floorplan script
set floorplan_text [read_file $floorplan_file]
if {![regexp {cut_rows\s[^\n]*-row_min_width\s+([\d.]+)} $floorplan_text -> setting(row_min_width)]} {
  give_up "no cut_rows -row_min_width in $floorplan_file"
}
set pattern ""
foreach line [split $floorplan_text "\n"] {
  if {[regexp {string match (u_\w+)\*} $line -> pattern]} continue
  if {$pattern ne "" && [regexp {place_macro\s.*-orientation\s+(\S+)} $line -> orient]} {
    set intended($pattern) $orient
    set pattern ""
  }
}
foreach name $memory_names {
  if {![info exists intended($name)]} { give_up "the floorplan script places no $name" }
}

# Read the supply layers from the power grid script
set pdn_text [read_file $pdn_file]
set pdn_layers [lsort -unique [lmap stripe [regexp -all -inline -- {add_pdn_stripe[^\n]*-layer\s+\w+} $pdn_text] {
  lindex $stripe end
}]]
puts "check_floorplan_top: settings from $setup_file, $floorplan_file, $pdn_file, $place_file and $scan_file"

# Read sizes, classes, the site and the blocks' pin shapes from the LEFs
set grid 0.0
foreach lef $lefs {
  set master ""
  set pin ""
  set in_obs 0
  foreach line [split [read_file $lef] "\n"] {
    if {[regexp {^MANUFACTURINGGRID\s+([\d.]+)} $line -> grid]} continue
    if {[regexp {^SITE\s+(\S+)} $line -> site_name]} {
      set master "SITE $site_name"
      continue
    }
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      set pin ""
      set in_obs 0
      continue
    }
    if {$master eq ""} continue
    if {[regexp {^END\s+(\S+)} $line -> ended]} {
      if {$ended eq $master || "SITE $ended" eq $master} { set master "" }
    } elseif {[regexp {^\s+END\s*$} $line]} {
      set in_obs 0
    } elseif {[regexp {^\s+END\s+(\S+)} $line -> ended]} {
      if {$ended eq $pin} { set pin "" }
    } elseif {[regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set size($master) [list $width $height]
    } elseif {[regexp {^\s+CLASS\s+(\S+)(?:\s+(\w+))?} $line -> class subclass] && ![info exists kind($master)]} {
      set kind($master) $class
      if {$subclass eq "SPACER"} { set filler($master) 1 }
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      set pin_use($master,$pin) SIGNAL
    } elseif {[regexp {^\s+USE\s+(\w+)} $line -> use] && $pin ne ""} {
      set pin_use($master,$pin) $use
    } elseif {[regexp {^\s+OBS\M} $line]} {
      set in_obs 1
    } elseif {[regexp {^\s+RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line \
                 -> x0 y0 x1 y1]} {
      if {$pin ne "" && !$in_obs && [info exists kind($master)] && $kind($master) eq "BLOCK"} {
        lappend pin_rects($master) [list $pin $x0 $y0 $x1 $y1]
      }
    }
  }
}
if {$grid <= 0} { give_up "no MANUFACTURINGGRID in the LEFs" }

# Read the DEF statement by statement
# Each section is read line by line and each statement parsed on its own, so the time grows with the file's length.
puts "check_floorplan_top: reading $def_file"
set dbu 1000.0
set section ""
set statement ""
set die_points {}
set rows {}
set unparsed {}
set unplaced {}
set placement_blockages {}
set skipped_sections {VIAS NONDEFAULTRULES PROPERTYDEFINITIONS REGIONS GROUPS FILLS SCANCHAINS STYLES PINPROPERTIES}
set header_words {VERSION DIVIDERCHAR BUSBITCHARS DESIGN TECHNOLOGY HISTORY TRACKS GCELLGRID NAMESCASESENSITIVE}
set line_number 0
foreach line [split [read_file $def_file] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$section eq ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} {
      set dbu [expr {double($units)}]
    } elseif {[regexp {^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);$} $line -> points]} {
      set die_points [lmap value [regexp -all -inline -- {-?\d+} $points] {expr {$value / $dbu}}]
    } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;$} $line \
                 -> site x y orient across up step_x step_y]} {
      if {![info exists "size(SITE $site)"]} { give_up "site $site of the DEF's rows is in no LEF" }
      lassign $size(SITE $site) site_width site_height
      if {$step_x eq ""} { lassign {0 0} step_x step_y }
      set x0 [expr {$x / $dbu}]
      set y0 [expr {$y / $dbu}]
      lappend rows [list $x0 $y0 [expr {$x0 + ($across - 1) * $step_x / $dbu + $site_width}] \
        [expr {$y0 + ($up - 1) * $step_y / $dbu + $site_height}]]
    } elseif {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;$} $line -> section]} {
      set statement ""
    } elseif {[regexp {^(\w+)\M} $line -> word] && $word in $skipped_sections} {
      set section "skip $word"
    } elseif {$line eq "END DESIGN"} {
      set section "done"
    } elseif {[regexp {^(\w+)\M} $line -> word] && $word in $header_words && [string index $line end] eq ";"} {
    } else {
      lappend unparsed "$line_number: $line"
    }
    continue
  }
  if {$section eq "done"} {
    lappend unparsed "$line_number: $line"
    continue
  }
  if {[string match "skip *" $section]} {
    if {$line eq "END [lindex $section 1]"} { set section "" }
    continue
  }
  if {$line eq "END $section"} {
    if {$statement ne ""} { lappend unparsed "$line_number: statement left open before END $section" }
    set section ""
    continue
  }
  append statement " " $line
  if {[string index $line end] ne ";"} continue
  set words [regexp -all -inline {\S+} $statement]
  set statement ""
  if {[lindex $words 0] ne "-"} {
    lappend unparsed "$line_number: [first $words 6]"
    continue
  }
  set name [lindex $words 1]
  switch -- $section {
    COMPONENTS {
      set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
      if {$at < 0} {
        lappend unplaced $name
        continue
      }
      if {![string is integer -strict [lindex $words $at+2]] || [lindex $words $at+5] ni [dict keys $flow_orient]} {
        lappend unparsed "$line_number: [first $words 6]"
        continue
      }
      set cell($name) [list [lindex $words 2] [lindex $words $at] \
        [expr {[lindex $words $at+2] / $dbu}] [expr {[lindex $words $at+3] / $dbu}] [lindex $words $at+5]]
    }
    PINS {
      set net [lindex $words [lsearch $words NET]+1]
      set supply [expr {[lsearch -regexp $words {^(POWER|GROUND)$}] >= 0 || "SPECIAL" in $words}]
      set shapes {}
      set starts [lsearch -all $words PORT]
      if {![llength $starts]} { set starts 0 }
      lappend starts [llength $words]
      foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set group [lrange $words $start [expr {$end - 1}]]
        set at [lsearch -regexp $group {^(PLACED|FIXED|FIRM|COVER)$}]
        if {$at < 0} continue
        lassign [lrange $group $at+2 $at+3] px py
        set orient [lindex $group $at+5]
        foreach index [lsearch -all $group LAYER] {
          set layer [lindex $group $index+1]
          set numbers [lrange $group $index+2 end]
          if {[lindex $numbers 0] eq "MASK"} { set numbers [lrange $numbers 2 end] }
          lassign [lmap word [lrange $numbers 0 7] {expr {$word in {( )} ? [continue] : $word}}] rx0 ry0 rx1 ry1
          if {![string is integer -strict $ry1] || ![string is integer -strict $py]} {
            lappend unparsed "$line_number: pin $name"
            continue
          }
          lappend shapes [list $layer {*}[pin_box $px $py $orient $rx0 $ry0 $rx1 $ry1]]
        }
      }
      if {![llength $shapes]} {
        lappend unplaced $name
        continue
      }
      set port($name) [list $net [expr {$supply ? "supply" : "signal"}] $shapes]
    }
    NETS {
      set head [lindex [split [join $words] +] 0]
      set members {}
      foreach {-> inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
        lappend members [list $inst $pin]
        set net_of($inst,$pin) $name
      }
      set net_members($name) $members
      foreach index [lsearch -all -regexp $words {^(ROUTED|FIXED|COVER|NOSHIELD|NEW)$}] {
        set layer [lindex $words $index+1]
        if {$layer in $metal_order} { lappend net_layers($layer) $name }
      }
    }
    SPECIALNETS {
      set use_at [lsearch $words USE]
      set special_use($name) [expr {$use_at >= 0 ? [lindex $words $use_at+1] : ""}]
      foreach index [lsearch -all -regexp $words {^(ROUTED|NEW|FIXED|COVER|SHIELD)$}] {
        set layer [lindex $words $index+1]
        lappend special_layers($name) $layer
        if {$layer ne $supply_layer} continue
        set width [expr {[lindex $words $index+2] / $dbu}]
        set points {}
        set previous {}
        foreach {open x y close} [lrange $words [lsearch -start $index $words (] end] {
          if {$open ne "(" || $close ne ")"} break
          if {$x eq "*"} { set x [lindex $previous 0] }
          if {$y eq "*"} { set y [lindex $previous 1] }
          set previous [list $x $y]
          lappend points $previous
          if {[llength $points] == 2} break
        }
        if {[llength $points] == 2} {
          lassign $points a b
          set half [expr {$width / 2}]
          lappend straps($name) [list \
            [expr {min([lindex $a 0], [lindex $b 0]) / $dbu - $half}] [expr {min([lindex $a 1], [lindex $b 1]) / $dbu - $half}] \
            [expr {max([lindex $a 0], [lindex $b 0]) / $dbu + $half}] [expr {max([lindex $a 1], [lindex $b 1]) / $dbu + $half}]]
        }
      }
    }
    BLOCKAGES {
      set rect [lsearch $words RECT]
      if {[lindex $words 1] eq "PLACEMENT" && $rect >= 0} {
        lassign [lmap word [lrange $words $rect+1 $rect+8] {expr {$word in {( )} ? [continue] : $word / $dbu}}] x0 y0 x1 y1
        lappend placement_blockages [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
if {$section ne "done"} { lappend unparsed "end of file before END DESIGN" }
puts "check_floorplan_top: [array size cell] instances, [array size port] pins, [array size net_members] nets,\
  [llength $rows] rows"

# Read the chain report of the flow
set chain_report_faults {}
foreach line [split [read_file $chains_file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) ports (\S+)\[(\d+)\] (\S+)\[(\d+)\] length (\d+)(?: |$)} $line \
         -> chain in_port in_bit out_port out_bit length]} {
    if {[info exists reported($chain)]} { lappend chain_report_faults "chain $chain twice" }
    set reported($chain) [list $in_port $in_bit $out_port $out_bit $length]
  } elseif {![regexp {^chain \d+ lockup \S+ \S+ to \S+$} $line]} {
    lappend unparsed "[file tail $chains_file]: $line"
  }
}

# Read the supply taps that the sign-off is given
foreach line [split [read_file $sources_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set entry {\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]}
  if {[regexp {^power\.sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net body]
      && [string trim [regsub -all -- $entry $body ""] " ,"] eq ""} {
    set listed($net) {}
    foreach {-> layer x y} [regexp -all -inline -- $entry $body] {
      lappend listed($net) [list $layer $x $y]
    }
  } else {
    lappend unparsed "[file tail $sources_file]: $line"
  }
}

# Find the blocks and the memories
set partitions [dict keys $partition_places]
set blocks [lsort [lmap name [array names cell] {
  expr {[info exists kind([lindex $cell($name) 0])] && $kind([lindex $cell($name) 0]) eq "BLOCK" ? $name : [continue]}
}]]
set memory_faults {}
foreach prefix $memory_names {
  set found [lmap name $blocks {expr {[string match $prefix* $name] && [lindex $cell($name) 0] eq $memory_master ? $name : [continue]}}]
  if {[llength $found] != 1} {
    lappend memory_faults "[llength $found] instances of $memory_master named $prefix*"
  } else {
    set memory($prefix) [lindex $found 0]
  }
}
set missing_masters [lsort -unique [lmap name [array names cell] {
  expr {[info exists size([lindex $cell($name) 0])] ? [continue] : [lindex $cell($name) 0]}
}]]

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

# Bounding box of the outline
set xs [lsort -real [lmap {x y} $die_points {set x}]]
set ys [lsort -real [lmap {x y} $die_points {set y}]]
if {[llength $xs] < 2} { give_up "no DIEAREA in $def_file" }
lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] die_x0 die_y0 die_x1 die_y1

# Perturb the input, to show that each item can fail
switch -- $perturb {
  outline {
    # Mirror the outline, so that the notch is at the upper left
    set die_points [concat {*}[lmap {x y} $die_points {list [expr {$die_x0 + $die_x1 - $x}] $y}]]
  }
  partitions { lset cell(u_channel2) 4 N }
  gaps { lset cell(u_channel2) 2 [expr {[lindex $cell(u_channel2) 2] + 10.0}] }
  region { lset cell(u_channel3) 2 [expr {[lindex $cell(u_channel3) 2] + 20.0}] }
  memories { lset cell($memory(u_tap_mem)) 4 FS }
  pins {
    # Put the first tap link pin on the left edge
    lassign $port(tap_data\[0\]) net use shapes
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set port(tap_data\[0\]) [list $net $use [list [list $layer $die_x0 1500.0 \
      [expr {$die_x0 + $x1 - $x0}] [expr {1500.0 + $y1 - $y0}]]]]
  }
  utilization {
    # Take out every other row of the upper arm
    set kept {}
    set count 0
    foreach row $rows {
      if {[lindex $row 1] >= ($die_y0 + $die_y1) / 2 && [incr count] % 2} continue
      lappend kept $row
    }
    set rows $kept
  }
  keepout {
    # Move a cell into the halo under the estimate memory
    set victim [lindex [lsort [lmap name [array names cell] {
      expr {$kind([lindex $cell($name) 0]) eq "CORE" ? $name : [continue]}
    }]] 0]
    lassign [box_of $memory(u_est_mem)] x0 y0
    lset cell($victim) 2 [expr {$x0 + 20.0}]
    lset cell($victim) 3 [expr {$y0 - 3.78}]
  }
  layers { lset port(reg_ack) 2 0 0 TopMetal2 }
  scan { lset reported(0) 4 [expr {$chain_length_limit + 1}] }
  chains {
    # Cut chain 0 from its scan input
    set net [head_net [lindex $port($setting(scan_in)\[$setting(chain_first_bit)\]) 0]]
    set net_members($net) [lsearch -all -inline -not -index 1 $net_members($net) SCD]
  }
  taps {
    # Drop the last bottom tap of VSS
    lassign $port(VSS) net use shapes
    set port(VSS) [list $net $use [lreplace $shapes 2 2]]
  }
}
if {$perturb ne ""} { puts "check_floorplan_top: input perturbed ($perturb)" }

# Outline, notch and core
lassign [list [expr {($die_x0 + $die_x1) / 2}] [expr {($die_y0 + $die_y1) / 2}]] half_x half_y
set notch [list $half_x $half_y $die_x1 $die_y1]
proc inside_core {box} {
  set inset $::setting(inset)
  set core [list [expr {$::die_x0 + $inset}] [expr {$::die_y0 + $inset}] \
    [expr {$::die_x1 - $inset}] [expr {$::die_y1 - $inset}]]
  expr {[contains $core $box] && ![overlaps [grow $::notch $inset] $box]}
}
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
puts "check_floorplan_top: outline [um $width] x [um $height] um, notch above [um $half_y] and right of [um $half_x] um"

# Reading: every line understood and every instance and pin placed
item read {
  set strangers {}
  foreach net [array names net_members] {
    foreach member $net_members($net) {
      set inst [lindex $member 0]
      if {$inst ne "PIN" && ![info exists cell($inst)] && $inst ni $unplaced} { lappend strangers "$inst on $net" }
    }
  }
  set faults [concat [lmap line $unparsed {list "not understood: $line"}] [lmap name $unplaced {list "no place: $name"}] \
    [lmap master $missing_masters {list "in no LEF: $master"}] [lmap name $strangers {list "no instance: $name"}]]
  verdict [concat {*}$faults] "[array size cell] instances, [array size port] pins and [llength $rows] rows read"
}

# Outline: an L, the bounding box less its upper-right quadrant
item outline {
  set faults {}
  set corners [lmap {x y} $die_points {list $x $y}]
  set expected [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $half_y] [list $half_x $half_y] \
    [list $half_x $die_y1] [list $die_x0 $die_y1]]
  if {[llength $corners] == 2} {
    # A rectangle: rows and a placement blockage must leave the quadrant out
    set covered [llength [lmap box $placement_blockages {expr {[contains $box $notch] ? 1 : [continue]}}]]
    if {!$covered} { lappend faults "rectangular DIEAREA and no placement blockage over the upper-right quadrant" }
    set shape "rectangle"
  } else {
    set start [lsearch -exact $corners [list $die_x0 $die_y0]]
    set turned [concat [lrange $corners $start end] [lrange $corners 0 [expr {$start - 1}]]]
    set reversed [concat [list [lindex $turned 0]] [lreverse [lrange $turned 1 end]]]
    if {$start < 0 || ([join $turned] != [join $expected] && [join $reversed] != [join $expected])} {
      lappend faults "DIEAREA corners [join $corners {, }] are not the box less its upper-right quadrant"
    }
    set shape "polygon of [llength $corners] corners"
  }
  set stray [llength [lmap row $rows {expr {[overlaps $row $notch] ? 1 : [continue]}}]]
  foreach name [array names cell] {
    if {[overlaps [box_of $name] $notch]} { incr stray }
  }
  if {$stray} { lappend faults "$stray rows or instances in the notch" }
  verdict $faults "$shape, [um $width] x [um $height] um, notch at the upper right from ([um $half_x], [um $half_y])"
}

# Partitions: channels 0 to 2 on the bottom edge, channel 3 at the left of the upper arm
item partitions {
  set faults {}
  foreach {name orient} $partition_places {
    if {![info exists cell($name)]} {
      lappend faults "$name missing"
      continue
    }
    lassign $cell($name) master status x y placed
    if {$master ne $partition_master} { lappend faults "$name is a $master" }
    if {$status ni {FIXED FIRM}} { lappend faults "$name not fixed" }
    if {[dict get $flow_orient $placed] ne $orient} { lappend faults "$name in [dict get $flow_orient $placed], not $orient" }
    set partition_box($name) [box_of $name]
  }
  if {![llength $faults]} {
    lassign $partition_box(u_channel0) x00 y00 x01 y01
    lassign $partition_box(u_channel1) x10 y10 x11 y11
    lassign $partition_box(u_channel2) x20 y20 x21 y21
    lassign $partition_box(u_channel3) x30 y30 x31 y31
    if {abs($y10 - $y00) > $eps || abs($y20 - $y00) > $eps} { lappend faults "channels 0 to 2 not in one row" }
    if {$y00 - $die_y0 > $setting(bottom_band) + $eps} { lappend faults "channels 0 to 2 above the bottom band" }
    if {!($x00 < $x10 && $x10 < $x20)} { lappend faults "channels 0 to 2 not in order from the left" }
    if {max($y01, $y11, $y21) > $half_y + $eps} { lappend faults "channels 0 to 2 reach into the upper arm" }
    if {$x30 - $die_x0 > $setting(edge) + $eps} { lappend faults "channel 3 not at the left edge" }
    if {$y30 < max($y01, $y11, $y21) - $eps || $x31 > $half_x + $eps || $y31 > $die_y1 + $eps} {
      lappend faults "channel 3 not inside the upper arm"
    }
  }
  set orients [join [lmap {name orient} $partition_places {set orient}] {, }]
  verdict $faults [expr {[info exists x30] ? "u_channel0 to 2 at y = [um $y00] um, u_channel3 at ([um $x30], [um $y30]) um,\
    orientations $orients" : "orientations $orients"}]
}

# Gaps between neighbouring partitions
proc gap_between {a b} {
  lassign [box_of $a] ax0 ay0 ax1 ay1
  lassign [box_of $b] bx0 by0 bx1 by1
  set across [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set along [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$along < -$::eps && $across < -$::eps} { return [list overlap 0] }
  if {$along < -$::eps} { return [list x $across] }
  if {$across < -$::eps} { return [list y $along] }
  return [list none 0]
}
item gaps {
  set faults {}
  set found {}
  foreach a $partitions {
    foreach b [lrange $partitions [expr {[lsearch $partitions $a] + 1}] end] {
      lassign [gap_between $a $b] axis gap
      if {$axis eq "overlap"} { lappend faults "$a overlaps $b" }
      if {$axis ni {x y}} continue

      # Skip a pair with a third partition between them
      set between 0
      foreach c $partitions {
        if {$c in [list $a $b]} continue
        lassign [gap_between $a $c] axis_ac gap_ac
        lassign [gap_between $c $b] axis_cb gap_cb
        if {$axis_ac eq $axis && $axis_cb eq $axis && $gap_ac < $gap && $gap_cb < $gap} { set between 1 }
      }
      if {$between} continue
      lappend found "[string range $a end end]-[string range $b end end] [um $gap]"
      if {$gap > $gap_limit + $eps || $gap <= $eps} { lappend faults "$a to $b [um $gap] um" }
      set neighbour($a) 1
      set neighbour($b) 1
    }
  }
  foreach name $partitions {
    if {![info exists neighbour($name)]} { lappend faults "$name has no neighbour" }
  }
  if {$setting(gap) > $gap_limit} { lappend faults "the flow's gap is $setting(gap) um" }
  verdict $faults "channels [join $found {, }] um, at most $gap_limit"
}

# Region: from one channel's width right of channel 3 to the notch
item region {
  lassign [box_of u_channel0] - - channel0_right
  lassign [box_of u_channel1] channel1_left
  lassign [box_of u_channel3] - channel3_bottom channel3_right
  set region [list [expr {$channel3_right + $channel1_left - $channel0_right}] $half_y $half_x $die_y1]
  set region_width [expr {[lindex $region 2] - [lindex $region 0]}]
  set faults [expr {$region_width < $region_least - $eps ? [list "narrower than $region_least um"] : {}}]
  verdict $faults "from x = [um [lindex $region 0]] to the notch at [um $half_x] um, [um $region_width] um wide,\
    at least $region_least"
}

# Memories: inside the region, legal, and facing rows of the region with their pins
proc pin_side {master} {
  set count [dict create bottom 0 top 0 left 0 right 0]
  lassign $::size($master) width height
  foreach rect $::pin_rects($master) {
    lassign $rect pin x0 y0 x1 y1
    if {$::pin_use($master,$pin) ne "SIGNAL"} continue
    set distances [dict create bottom $y0 top [expr {$height - $y1}] left $x0 right [expr {$width - $x1}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr count $side
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}
set side_vectors {bottom {0 -1} top {0 1} left {-1 0} right {1 0}}
proc facing {master orient} {
  set turned [turn $orient {*}[dict get $::side_vectors [pin_side $master]]]
  foreach {side vector} $::side_vectors {
    if {$vector == $turned} { return $side }
  }
}
item memories {
  set faults $memory_faults
  set placed {}
  foreach prefix $memory_names {
    if {![info exists memory($prefix)]} continue
    set name $memory($prefix)
    lassign $cell($name) master status x y orient
    set box [box_of $name]
    if {$status ni {FIXED FIRM}} { lappend faults "$name not fixed" }
    if {![contains $region $box]} { lappend faults "$name outside the region" }
    if {![inside_core $box]} { lappend faults "$name outside the core" }
    foreach value [list $x $y] {
      if {abs($value / $grid - round($value / $grid)) > 1e-6} { lappend faults "$name off the $grid um grid" }
    }
    foreach other $blocks {
      if {$other ne $name && [overlaps $box [box_of $other]]} { lappend faults "$name overlaps $other" }
    }
    if {[dict get $flow_orient $orient] ne $intended($prefix)} {
      lappend faults "$name in [dict get $flow_orient $orient], the floorplan script places it $intended($prefix)"
    }

    # Look for rows of the region in a band of the memory band's depth in front of the pins
    set side [facing $master $orient]
    set depth $setting(memory_band)
    lassign $box x0 y0 x1 y1
    set front [dict get [dict create \
      bottom [list $x0 [expr {$y0 - $depth}] $x1 $y0] top [list $x0 $y1 $x1 [expr {$y1 + $depth}]] \
      left [list [expr {$x0 - $depth}] $y0 $x0 $y1] right [list $x1 $y0 [expr {$x1 + $depth}] $y1]] $side]
    set blocked [lmap other $blocks {expr {[overlaps $front [box_of $other]] ? $other : [continue]}}]
    set row_area [tcl::mathop::+ 0.0 {*}[lmap row $rows {overlap_area $row $front}]]
    if {![contains $region $front] || [llength $blocked] || $row_area <= 0} {
      lappend faults "$name faces $side onto [expr {[contains $region $front] ? "[first $blocked 2] [um $row_area] um2 of rows" : "the region's edge"}]"
    }
    lappend placed "$name at ([um $x0], [um $y0]) in [dict get $flow_orient $orient], pins to the $side"
  }
  verdict $faults [join $placed {, }]
}

# Pins by edge
proc on_edge {edge box} {
  lassign $box x0 y0 x1 y1
  set eps $::eps
  switch -- $edge {
    bottom { expr {abs($y0 - $::die_y0) <= $eps && $x0 >= $::die_x0 - $eps && $x1 <= $::die_x1 + $eps} }
    left { expr {abs($x0 - $::die_x0) <= $eps && $y0 >= $::die_y0 - $eps && $y1 <= $::die_y1 + $eps} }
    notch {
      # Allow a pin up to 1 um inside the notch, because the router takes the notch as an obstruction and a pin on its edge as a short
      set inside 1.0
      expr {($x1 <= $::half_x + $eps && $::half_x - $x1 <= $inside && $y0 >= $::half_y - $eps && $y1 <= $::die_y1 + $eps) ||
            ($y1 <= $::half_y + $eps && $::half_y - $y1 <= $inside && $x0 >= $::half_x - $eps && $x1 <= $::die_x1 + $eps)}
    }
  }
}
item pins {
  set misplaced {}
  set counts [dict create bottom 0 left 0 notch 0]
  foreach name [lsort -dictionary [array names port]] {
    lassign $port($name) net use shapes
    if {$use eq "supply"} continue
    set base [regsub {\[\d+\]$} $name ""]
    set edge ""
    foreach {side patterns} $edge_ports {
      if {[matches_any $patterns $base]} {
        set edge $side
        break
      }
    }
    if {$edge eq ""} {
      lappend misplaced "$name (no edge)"
      continue
    }
    foreach shape $shapes {
      if {![on_edge $edge [lrange $shape 1 4]]} {
        lappend misplaced "$name off the $edge edge"
        break
      }
    }
    dict incr counts $edge
  }
  verdict $misplaced "[dict get $counts bottom] on the bottom, [dict get $counts left] on the left,\
    [dict get $counts notch] on the notch's inner edges"
}

# Utilization of the region's rows, without fill and decap cells
item utilization {
  set row_area [tcl::mathop::+ 0.0 {*}[lmap row $rows {overlap_area $row $region}]]
  set cell_area 0.0
  set fillers 0
  foreach name [array names cell] {
    set master [lindex $cell($name) 0]
    if {[info exists filler($master)]} {
      incr fillers
      continue
    }
    if {$kind($master) ne "CORE"} continue
    set box [box_of $name]
    lassign [centre $box] x y
    if {[contains $region [list $x $y $x $y]]} {
      set cell_area [expr {$cell_area + [overlap_area $box $box]}]
    }
  }
  set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1e9}]
  set utilization_most [expr {$setting(place_density) + ($layout eq "final" ? $utilization_after_placement : 0.0)}]
  set ok [expr {$utilization >= $utilization_least && $utilization <= $utilization_most + 1e-9}]

  # Report the fill of the whole L too, with each partition counted at its outline
  set placed_area 0.0
  foreach name [array names cell] {
    set master [lindex $cell($name) 0]
    if {![info exists kind($master)] || $kind($master) ni {CORE BLOCK} || [info exists filler($master)]} continue
    set box [box_of $name]
    set placed_area [expr {$placed_area + [overlap_area $box $box]}]
  }
  set l_area [expr {$width * $height - ($die_x1 - $half_x) * ($die_y1 - $half_y)}]
  verdict [expr {$ok ? {} : [list "outside the bounds"]}] \
    [format "%.1f%% (%.0f of %.0f um2 of rows in the region), from %.0f%% to %.0f%% on the %s layout (placement density %.0f%%); the L holds %.1f%% (%.0f of %.0f um2); %d fill cells left out" \
      [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $utilization_least}] \
      [expr {100 * $utilization_most}] $layout [expr {100 * $setting(place_density)}] \
      [expr {100 * $placed_area / $l_area}] $placed_area $l_area $fillers]
}

# Keep-outs: rows and cells off the blocks' halos, and no short row piece
item keep-outs {
  set halo $setting(halo)
  set halo_boxes [lmap name $blocks {grow [box_of $name] [expr {$halo - $eps}]}]
  set faults {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $setting(row_min_width) - $eps} { lappend faults "row at ([um $x0], [um $y0]) [um [expr {$x1 - $x0}]] um long" }
    foreach name $blocks halo_box $halo_boxes {
      if {[overlaps $row $halo_box]} { lappend faults "row at ([um $x0], [um $y0]) by $name" }
    }
  }
  foreach name [array names cell] {
    if {$kind([lindex $cell($name) 0]) ne "CORE"} continue
    set box [box_of $name]
    foreach block $blocks halo_box $halo_boxes {
      if {[overlaps $box $halo_box]} { lappend faults "$name by $block" }
    }
  }
  verdict $faults "rows and cells $halo um or more from the [llength $blocks] blocks, rows at least\
    $setting(row_min_width) um long"
}

# Routing layers: signals up to TopMetal1, TopMetal2 for the grid alone
item layers {
  set faults {}
  set top [lsearch $metal_order $top_signal_layer]
  lassign [split $setting(signal_layers) -] lowest highest
  if {$highest ne $top_signal_layer} { lappend faults "the flow routes signals up to $highest" }
  if {$supply_layer ni $pdn_layers} { lappend faults "the grid has no $supply_layer" }
  foreach name [array names port] {
    lassign $port($name) net use shapes
    if {$use eq "supply"} continue
    foreach shape $shapes {
      if {[lsearch $metal_order [lindex $shape 0]] > $top} { lappend faults "pin $name on [lindex $shape 0]" }
    }
  }
  foreach layer [array names net_layers] {
    if {[lsearch $metal_order $layer] > $top} { lappend faults "[llength $net_layers($layer)] signal nets on $layer" }
  }
  set supply_users {}
  foreach name [array names special_layers] {
    if {$supply_layer ni $special_layers($name)} continue
    lappend supply_users $name
    if {$special_use($name) ni {POWER GROUND}} { lappend faults "$name ($special_use($name)) on $supply_layer" }
  }
  verdict $faults "signals on $setting(signal_layers), grid on [join $pdn_layers {, }], $supply_layer carries\
    [join [lsort $supply_users] {, }] alone"
}

# Next element of a chain from a net: a flop's scan input, a lockup latch or the scan output
# Repair may have buffered the path with buffers or inverter pairs, so both are followed, and an element reached
# through an odd number of inverters counts as a break.
proc next_of {net out_port} {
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

# Trace a chain in the DEF from its scan input port to its scan output port
proc traced_length {in_port out_port} {
  if {![info exists ::port($in_port)] || ![info exists ::port($out_port)]} { return "no port" }
  set net [lindex $::port($in_port) 0]
  set length 0
  while {$length <= [array size ::cell]} {
    lassign [next_of $net $out_port] step name
    if {$step eq "port"} { return $length }
    if {$step eq "none"} { return "broken after $length" }
    if {$step eq "flop"} { incr length }
    set net $::net_of($name,Q)
  }
  return "looped"
}

# Scan: the top level's own chains, from the chain report and traced in the DEF
item scan {
  set faults $chain_report_faults
  if {$setting(chain_count) != $chain_target} { lappend faults "the flow stitches $setting(chain_count) chains" }
  if {$setting(chain_first_bit) != $chain_first_target} { lappend faults "the flow starts at bit $setting(chain_first_bit)" }
  if {$setting(chain_limit) > $chain_length_limit} { lappend faults "the flow allows $setting(chain_limit) flops" }
  set lengths {}
  for {set chain 0} {$chain < $chain_target} {incr chain} {
    set bit [expr {$chain_first_target + $chain}]
    if {![info exists reported($chain)]} {
      lappend faults "chain $chain not reported"
      continue
    }
    lassign $reported($chain) in_port in_bit out_port out_bit length
    if {$in_port ne $setting(scan_in) || $out_port ne $setting(scan_out) || $in_bit != $bit || $out_bit != $bit} {
      lappend faults "chain $chain on $in_port\[$in_bit\] and $out_port\[$out_bit\]"
    }
    lappend lengths $length
    set traced [traced_length "$setting(scan_in)\[$bit\]" "$setting(scan_out)\[$bit\]"]
    if {$traced ne $length} { lappend faults "chain $chain of $length flops in the report, $traced in the DEF" }
  }
  foreach chain [array names reported] {
    if {$chain >= $chain_target} { lappend faults "chain $chain beyond $chain_target" }
  }
  if {[llength $lengths]} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $mean > 1.0 || $mean - $shortest > 1.0} { lappend faults "not within one flop of the mean" }
    if {$longest > $chain_length_limit} { lappend faults "a chain of $longest flops" }
    set summary [format "%d chains on bits %d to %d, %d to %d flops (mean %.2f, at most %d)" [llength $lengths] \
      $chain_first_target [expr {$chain_first_target + $chain_target - 1}] $shortest $longest $mean $chain_length_limit]
  } else {
    set summary "no chains"
  }
  verdict $faults $summary
}

# Supply taps: five a rail on the outer edges, on the rail's own straps, as listed for the sign-off
# A bottom tap must touch the bottom edge within 25 um of its point, since the two rails' taps stand side by side
# there, 20 um either side of it.
item taps {
  set faults {}
  set tap_reach 25.0
  set bottom_points [lmap fraction {1/6. 1/2. 5/6.} {expr "$die_x0 + $width * $fraction"}]
  set left_points [lmap fraction {1/4. 3/4.} {expr "$die_y0 + $height * $fraction"}]
  foreach net_name $supply_nets {
    set shapes {}
    foreach name [array names port] {
      lassign $port($name) net use pin_shapes
      if {$net eq $net_name} { lappend shapes {*}$pin_shapes }
    }
    set taps [lmap shape $shapes {expr {[lindex $shape 0] eq $supply_layer ? [lrange $shape 1 4] : [continue]}}]
    if {[llength $taps] != [llength $shapes]} { lappend faults "$net_name has pins off $supply_layer" }
    if {[llength $taps] != 5} { lappend faults "$net_name has [llength $taps] taps" }

    # Match each tap point with a pin on a strap of the rail
    foreach x $bottom_points {
      set hits [lmap box $taps {
        lassign [centre $box] cx cy
        expr {abs($cx - $x) <= $tap_reach && abs([lindex $box 1] - $die_y0) <= $eps ? 1 : [continue]}
      }]
      if {[llength $hits] != 1} { lappend faults "$net_name has no tap at x = [um $x] on the bottom" }
    }
    foreach y $left_points {
      set hits [lmap box $taps {
        lassign [centre $box] cx cy
        expr {abs([lindex $box 0] - $die_x0) <= $eps && abs($cy - $y) <= $setting(tm2_pitch) / 2 ? 1 : [continue]}
      }]
      if {[llength $hits] != 1} { lappend faults "$net_name has no tap near y = [um $y] on the left" }
    }
    foreach box $taps {
      set on_strap 0
      foreach strap [expr {[info exists straps($net_name)] ? $straps($net_name) : {}}] {
        if {[contains $strap $box]} { set on_strap 1 }
      }
      if {!$on_strap} { lappend faults "$net_name tap at ([join [lmap value [centre $box] {um $value}] {, }]) on no strap of its own" }
    }

    # Compare with the list of the sign-off
    if {![info exists listed($net_name)]} {
      lappend faults "$net_name not listed in [file tail $sources_file]"
      continue
    }
    set unmatched $listed($net_name)
    foreach box $taps {
      lassign [centre $box] cx cy
      set index [lsearch -exact [lmap entry $unmatched {
        lassign $entry layer x y
        expr {$layer eq $supply_layer && abs($x - $cx) <= 0.01 && abs($y - $cy) <= 0.01}
      }] 1]
      if {$index < 0} {
        lappend faults "$net_name tap at ([um $cx], [um $cy]) not listed"
      } else {
        set unmatched [lreplace $unmatched $index $index]
      }
    }
    foreach entry $unmatched { lappend faults "$net_name listed at [join [lrange $entry 1 2] {, }] has no pin" }
  }
  verdict $faults "bottom at x = [join [lmap x $bottom_points {um $x}] {, }] um, left at y =\
    [join [lmap y $left_points {um $y}] {, }] um, checked against [file tail $sources_file]"
}

puts "check_floorplan_top: $failures of [llength $results] items failed"
puts "FLOORPLAN-TOP [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
