#!/usr/bin/env tclsh
# Rectangle floorplan check

set usage "usage: check_floorplan_rect.tcl --def FILE --lef FILE.. --setup FILE --floorplan FILE --pdn FILE\
  --place FILE --scan FILE --chains FILE --sources FILE --limits FILE \[--layout placed|final\] \[--perturb WHAT\]"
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
    --limits { set limits_file $value }
    --perturb { set perturb $value }
    --layout { set layout $value }
    default { puts $usage; exit 2 }
  }
}
set inputs {def_file setup_file floorplan_file pdn_file place_file scan_file chains_file sources_file limits_file}
foreach name $inputs {
  if {![info exists $name]} { puts $usage; exit 2 }
}
if {![llength $lefs] || $layout ni {placed final}} { puts $usage; exit 2 }
set perturbations {outline orientation pin-top pin-bottom tap-along tap-right memory registers utilization layers scan}
if {$perturb ne "" && $perturb ni $perturbations} {
  puts "check_floorplan_rect: unknown perturbation $perturb, one of: $perturbations"
  exit 2
}

# Stop at once on an input that cannot be read
proc give_up {text} {
  puts "check_floorplan_rect: $text"
  puts "FLOORPLAN-RECT FAIL"
  exit 1
}
foreach file [concat [lmap name $inputs {set $name}] $lefs] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# Targets
set partition_master iqe_channel
set lower_pair {u_channel0 u_channel1}
set upper_pair {u_channel3 u_channel2}
set partition_places {u_channel0 R0 u_channel1 MY u_channel3 R0 u_channel2 MY}
set statistics_ports {stat_* sts_* cfg_*}
set sample_ports {rx_i* rx_q* rx_valid}
set memory_master RM_IHPSG13_1P_256x48_c2_bm_bist
set memory_orient R0
set edge_ports {
  bottom {rx_* sample_clk sample_rst_n scan_* test_mode}
  left {core_clk core_rst_n reg_*}
  right {tap_*}
}
set arm_edges {left right}
set bottom_fractions {1/6. 1/2. 5/6.}
set left_fractions {1/4. 3/4.}
set taps_per_rail 5

# The arm holds a memory, its pin band and a halo above and below, and this many rows more for the wires that pass
# the memories along the arm.
set arm_wire_rows 3

# The top level's TopMetal1 pairs stand this far into each free gap between the partition's straps, and must keep as
# much from the gap's far side in the mirrored partitions.
set pair_inset 2.0

# The rows are sized by the outline, not by the logic, so the fill has no lower bound in the placement density. The
# least fill is that of the top level's scan flops alone, as many as the chain report counts, at the smallest scan
# flop's area. The most is the placement density, which global placement keeps on average. After placement the flow
# only adds or resizes cells in place, and in the rectangle's first pass this took 3.2 points of the rows, so the
# final layout may hold 5 points more.
set utilization_after_placement 0.05

set chain_target 8
set chain_first_target 64
set chain_length_limit 400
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

# Box on the die of a shape given in a placed master's own coordinates
proc placed_shape {name x0 y0 x1 y1} {
  lassign $::cell($name) master status x y orient
  lassign $::size($master) width height
  lassign [turn $orient $width $height] turned_width turned_height
  set shift_x [expr {$x - min(0.0, $turned_width)}]
  set shift_y [expr {$y - min(0.0, $turned_height)}]
  lassign [turn $orient $x0 $y0] ax ay
  lassign [turn $orient $x1 $y1] bx by
  list [expr {$shift_x + min($ax, $bx)}] [expr {$shift_y + min($ay, $by)}] \
    [expr {$shift_x + max($ax, $bx)}] [expr {$shift_y + max($ay, $by)}]
}

# Boxes on the die of a placed block's pins that match any of the patterns
proc block_pins {name patterns} {
  set master [lindex $::cell($name) 0]
  set boxes {}
  foreach rect $::pin_rects($master) {
    lassign $rect pin layer x0 y0 x1 y1
    if {[matches_any $patterns [regsub {\[\d+\]$} $pin ""]] || [matches_any $patterns $pin]} {
      lappend boxes [list $pin {*}[placed_shape $name $x0 $y0 $x1 $y1]]
    }
  }
  return $boxes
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

proc centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc same {a b} { expr {abs($a - $b) <= $::eps} }

proc um {value} { format %.2f $value }

proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }

proc snap_down {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }

# Verdict of an item: its summary, and the first faults where there are any
proc verdict {faults summary} {
  if {![llength $faults]} { return [list 1 $summary] }
  list 0 "$summary: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]: [join [first $faults 4] {; }]"
}

# Read the flow's settings: plain 'set NAME VALUE' lines, the first of each name
# A file's own settings come before those of the files that it sources, since it sources them to change a few.
proc read_settings {file} {
  set own {}
  set sourced {}
  foreach line [split [read_file $file] "\n"] {
    if {[regexp {^\s*set\s+(\w+)\s+(\{[^\}]*\}|\S+)\s*$} $line -> name value] && ![dict exists $own $name]} {
      dict set own $name [string trim $value "{}"]
    } elseif {[regexp {^\s*source\s+(flow/[\w/.]+\.tcl)\s*$} $line -> path]} {
      if {![file readable $path]} { give_up "cannot read $path, which $file sources" }
      set sourced [dict merge $sourced [read_settings $path]]
    }
  }
  dict merge $sourced $own
}
set setting_files [dict create $setup_file {signal_layers} \
  $floorplan_file {edge bottom_band halo memory_band tm1_width tm1_spacing edge_depth memory_rows} \
  $pdn_file {tm2_pitch tap_offset} \
  $place_file {place_density} \
  $scan_file {scan_in scan_out chain_count chain_first_bit chain_limit lockup_master}]
dict for {file names} $setting_files {
  set found [read_settings $file]
  foreach name $names {
    if {![dict exists $found $name]} { give_up "setting $name not found in $file" }
    set setting($name) [dict get $found $name]
  }
}

# Read the area bound and the track pitch across the rows from the floorplan script
set floorplan_text [read_file $floorplan_file]
if {![regexp {\n\s*set area_bound \[expr \{([\d.\s*+/()-]+)\}\]} $floorplan_text -> bound_expression]} {
  give_up "no plain area_bound in $floorplan_file"
}
set setting(area_bound) [expr $bound_expression]
if {![regexp {\n\s*make_tracks \S+ [^\n]*-y_pitch ([\d.]+)} $floorplan_text -> setting(track_pitch_y)]} {
  give_up "no make_tracks -y_pitch in $floorplan_file"
}

# Read the supply layers from the power grid script
set pdn_layers [lsort -unique [lmap stripe [regexp -all -inline -- {add_pdn_stripe[^\n]*-layer\s+\w+} \
  [read_file $pdn_file]] {lindex $stripe end}]]
puts "check_floorplan_rect: settings from $setup_file, $floorplan_file, $pdn_file, $place_file and $scan_file"

# Read the outline goal and the routing layers of the limits
set table ""
set goal {}
foreach line [split [read_file $limits_file] "\n"] {
  set line [string trim $line]
  if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> table]} {
    set goal {}
    continue
  }
  if {![regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} continue
  if {$table eq "routing"} { set limit($key) $value }
  if {$table eq "goal"} {
    dict set goal $key $value
    if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2" && [dict exists $goal max]} {
      set limit(die_area_max) [dict get $goal max]
    }
  }
}
foreach name {top_layer top_supply_layer die_area_max} {
  if {![info exists limit($name)]} { give_up "no $name in $limits_file" }
}
set top_signal_layer $limit(top_layer)
set supply_layer $limit(top_supply_layer)

# Read sizes, classes, the site, the blocks' pin shapes and the vias' layers from the LEFs
set grid 0.0
foreach lef $lefs {
  set master ""
  set pin ""
  set via ""
  set in_obs 0
  set layer ""
  foreach line [split [read_file $lef] "\n"] {
    if {[regexp {^MANUFACTURINGGRID\s+([\d.]+)} $line -> grid]} continue
    if {[regexp -nocase {^VIA\s+(\S+)} $line -> via]} {
      set via_layers($via) {}
      continue
    }
    if {$via ne ""} {
      if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $via} {
        set via ""
      } elseif {[regexp {^\s+LAYER\s+(\S+)} $line -> via_layer]} {
        lappend via_layers($via) $via_layer
      }
      continue
    }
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
    } elseif {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line \
                 -> x0 y0 x1 y1]} {
      if {$pin ne "" && !$in_obs && [info exists kind($master)] && $kind($master) eq "BLOCK"} {
        lappend pin_rects($master) [list $pin $layer $x0 $y0 $x1 $y1]
      }
    }
  }
}
if {$grid <= 0} { give_up "no MANUFACTURINGGRID in the LEFs" }
foreach master [list $partition_master $memory_master] {
  if {![info exists size($master)]} { give_up "$master is in no LEF" }
}
set site_names [lmap name [array names size] {expr {[string match "SITE *" $name] ? $name : [continue]}}]
if {[llength $site_names] != 1} { give_up "[llength $site_names] sites in the LEFs, one expected" }
lassign $size([lindex $site_names 0]) site_width row_height

# Read the DEF statement by statement
# Each section is read line by line and each statement parsed on its own, so the time grows with the file's length.
puts "check_floorplan_rect: reading $def_file"
set dbu 1000.0
set section ""
set statement ""
set die_points {}
set rows {}
set unparsed {}
set unplaced {}
set supply_via_nets {}
set skipped_sections {NONDEFAULTRULES PROPERTYDEFINITIONS REGIONS GROUPS FILLS SCANCHAINS STYLES PINPROPERTIES BLOCKAGES}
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
      lassign $size(SITE $site) site_x site_y
      if {$step_x eq ""} { lassign {0 0} step_x step_y }
      set x0 [expr {$x / $dbu}]
      set y0 [expr {$y / $dbu}]
      lappend rows [list $x0 $y0 [expr {$x0 + ($across - 1) * $step_x / $dbu + $site_x}] \
        [expr {$y0 + ($up - 1) * $step_y / $dbu + $site_y}]]
    } elseif {[regexp {^(VIAS|COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;$} $line -> section]} {
      set statement ""
      if {$section eq "NETS"} {
        # Find the vias that reach the supply layer, from the LEFs and the DEF's own
        set supply_vias [lmap via [array names via_layers] {
          expr {$supply_layer in $via_layers($via) ? $via : [continue]}
        }]
      }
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
    VIAS {
      set via_layers($name) [lmap word $words {expr {$word in $metal_order ? $word : [continue]}}]
    }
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
      foreach via $supply_vias {
        if {$via in $words} { lappend supply_via_nets $name }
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
          # Take a path's ends as drawn: the grid draws its straps and stubs as rectangles
          lassign $points a b
          set half [expr {$width / 2}]
          set across_x [expr {[lindex $a 0] == [lindex $b 0] ? $half : 0.0}]
          set across_y [expr {[lindex $a 1] == [lindex $b 1] ? $half : 0.0}]
          lappend straps($name) [list \
            [expr {min([lindex $a 0], [lindex $b 0]) / $dbu - $across_x}] \
            [expr {min([lindex $a 1], [lindex $b 1]) / $dbu - $across_y}] \
            [expr {max([lindex $a 0], [lindex $b 0]) / $dbu + $across_x}] \
            [expr {max([lindex $a 1], [lindex $b 1]) / $dbu + $across_y}]]
        }
      }
    }
  }
}
if {$section ne "done"} { lappend unparsed "end of file before END DESIGN" }
puts "check_floorplan_rect: [array size cell] instances, [array size port] pins, [array size net_members] nets,\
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

# Find the blocks
set partitions [dict keys $partition_places]
set blocks [lsort [lmap name [array names cell] {
  expr {[info exists kind([lindex $cell($name) 0])] && $kind([lindex $cell($name) 0]) eq "BLOCK" ? $name : [continue]}
}]]
set memories [lmap name $blocks {expr {[lindex $cell($name) 0] eq $memory_master ? $name : [continue]}}]
set missing_masters [lsort -unique [lmap name [array names cell] {
  expr {[info exists size([lindex $cell($name) 0])] ? [continue] : [lindex $cell($name) 0]}
}]]

# Bounding box of the outline
set xs [lsort -real [lmap {x y} $die_points {set x}]]
set ys [lsort -real [lmap {x y} $die_points {set y}]]
if {[llength $xs] < 2} { give_up "no DIEAREA in $def_file" }
lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] die_x0 die_y0 die_x1 die_y1

# Registers that drive the named output ports, through buffers
proc port_registers {patterns} {
  set found {}
  foreach name [array names ::port] {
    if {![matches_any $patterns $name]} continue
    set queue [list [lindex $::port($name) 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net in $seen || ![info exists ::net_members($net)]} continue
      lappend seen $net
      foreach member $::net_members($net) {
        lassign $member inst pin
        if {$inst eq "PIN" || ![info exists ::cell($inst)]} continue
        if {$pin eq "Q"} {
          lappend found $inst
        } elseif {$pin eq "X" && [regexp {^sg13g2_(buf|dlygate)} [lindex $::cell($inst) 0]] && [info exists ::net_of($inst,A)]} {
          lappend queue $::net_of($inst,A)
        }
      }
    }
  }
  lsort -unique $found
}

# Perturb the input, to show that each item can fail
proc move_pin {name x0 y0} {
  lassign $::port($name) net use shapes
  lassign [lindex $shapes 0] layer bx0 by0 bx1 by1
  set ::port($name) [list $net $use [list [list $layer $x0 $y0 [expr {$x0 + $bx1 - $bx0}] [expr {$y0 + $by1 - $by0}]]]]
}
proc move_tap {net index x0 y0} {
  lassign $::port($net) net use shapes
  lassign [lindex $shapes $index] layer bx0 by0 bx1 by1
  lset shapes $index [list $layer $x0 $y0 [expr {$x0 + $bx1 - $bx0}] [expr {$y0 + $by1 - $by0}]]
  set ::port($net) [list $net $use $shapes]
}
switch -- $perturb {
  outline {
    # Widen the die by one site
    set die_x1 [expr {$die_x1 + $site_width}]
    set die_points [list $die_x0 $die_y0 $die_x1 $die_y1]
  }
  orientation { lset cell(u_channel1) 4 N }
  pin-top {
    # Put the first tap link pin on the top edge, over the column
    lassign [lindex $port(tap_data\[0\]) 2 0] layer x0 y0 x1 y1
    move_pin tap_data\[0\] [expr {($die_x0 + $die_x1) / 2}] [expr {$die_y1 - ($y1 - $y0)}]
  }
  pin-bottom { move_pin reg_ack [expr {($die_x0 + $die_x1) / 2}] $die_y0 }
  tap-along {
    # Move a VSS tap of the bottom edge 200 um along it
    set index [lsearch -exact [lmap shape [lindex $port(VSS) 2] {expr {abs([lindex $shape 2] - $die_y0) < $eps}}] 1]
    lassign [lindex $port(VSS) 2 $index] layer x0 y0
    move_tap VSS $index [expr {$x0 + 200.0}] $y0
  }
  tap-right {
    # Move the upper VDD tap of the left edge onto the right edge
    set index -1
    set highest -1e9
    set position 0
    foreach shape [lindex $port(VDD) 2] {
      lassign $shape layer x0 y0 x1 y1
      if {abs($x0 - $die_x0) < $eps && $y0 > $highest} { lassign [list $y0 $position] highest index }
      incr position
    }
    lassign [lindex $port(VDD) 2 $index] layer x0 y0 x1 y1
    move_tap VDD $index [expr {$die_x1 - ($x1 - $x0)}] $y0
  }
  memory {
    # Move the estimate memory under channel 3's sample pins
    set name [lindex [lmap name $memories {expr {[string match u_est_mem* $name] ? $name : [continue]}}] 0]
    set pin_xs [lmap pin [block_pins u_channel3 $sample_ports] {lindex $pin 1}]
    lset cell($name) 2 [expr {round(([tcl::mathfunc::min {*}$pin_xs] - [lindex $size($memory_master) 0] / 2) \
      / $site_width) * $site_width}]
  }
  registers {
    # Move the register behind tap_data[0] into the column
    set name [lindex [port_registers [list {tap_data\[0\]}]] 0]
    if {$name ne ""} { lset cell($name) 2 [expr {($die_x0 + $die_x1) / 2}] }
  }
  utilization {
    # Keep one row in three
    set count 0
    set rows [lmap row $rows {expr {[incr count] % 3 ? [continue] : $row}}]
  }
  layers { lappend net_layers($supply_layer) [lindex [lsort [array names net_members]] 0] }
  scan { lset reported(0) 4 [expr {$chain_length_limit + 1}] }
}
if {$perturb ne ""} { puts "check_floorplan_rect: input perturbed ($perturb)" }
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set die [list $die_x0 $die_y0 $die_x1 $die_y1]
puts "check_floorplan_rect: outline [um $width] x [um $height] um"

# Column and arm as the floorplan derives them
# The arm holds a memory and its pin band, rows for the passing wires and a halo on each side. The column takes the
# width that the L's area leaves, less whole sites until the top level's TopMetal1 pairs, set into the free gaps of
# the unmirrored partitions, also fall inside the free gaps of the mirrored ones.
proc derive_sizes {} {
  global setting size partition_master memory_master pin_rects pin_use site_width row_height arm_wire_rows pair_inset
  lassign $size($partition_master) channel_width channel_height
  lassign $size($memory_master) memory_width memory_height
  set arm [snap_up [expr {$memory_height + $setting(memory_band) + $arm_wire_rows * $row_height \
    + 2 * $setting(halo)}] $setting(track_pitch_y)]

  # Find the partition's TopMetal1 straps and the pitch of its VDD straps
  set straps {}
  set vdd_starts {}
  foreach rect $pin_rects($partition_master) {
    lassign $rect pin layer x0 y0 x1 y1
    if {$layer ne "TopMetal1" || $pin_use($partition_master,$pin) ni {POWER GROUND}} continue
    lappend straps [list $x0 $x1]
    if {$pin_use($partition_master,$pin) eq "POWER"} { lappend vdd_starts $x0 }
  }
  set straps [lsort -unique -real -index 0 $straps]
  set vdd_starts [lsort -unique -real $vdd_starts]
  if {[llength $vdd_starts] < 2} { error "fewer than two VDD straps on TopMetal1 in the partition's abstract" }
  set pitch [expr {[lindex $vdd_starts 1] - [lindex $vdd_starts 0]}]

  # Find the first of the widest free gaps between them
  set gaps {}
  set previous_end 0.0
  foreach strap $straps {
    lassign $strap start end
    lappend gaps [list [expr {$start - $previous_end}] $previous_end]
    set previous_end [expr {max($previous_end, $end)}]
  }
  set widest [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 0}]]
  foreach gap $gaps {
    if {[lindex $gap 0] > 0.99 * $widest} {
      set gap_start [lindex $gap 1]
      break
    }
  }

  # Narrow the column until the pairs fit the mirrored partitions' gaps
  set height [expr {$setting(bottom_band) + 2 * $channel_height + $arm + $setting(edge)}]
  set pair_width [expr {2 * $setting(tm1_width) + $setting(tm1_spacing)}]
  set widest_column [snap_down [expr {$setting(area_bound) / $height - 2 * $setting(edge) - 2 * $channel_width}] \
    $site_width]
  set column $widest_column
  while {1} {
    set pair_start [expr {$setting(edge) + $gap_start + $pair_inset}]
    set mirrored_gap [expr {$setting(edge) + 2 * $channel_width + $column - $gap_start - $widest + $pair_inset}]
    set into [expr {fmod($pair_start - $mirrored_gap, $pitch)}]
    if {$into < 0} { set into [expr {$into + $pitch}] }
    if {$into + $pair_width <= $widest - 2 * $pair_inset} break
    set column [expr {$column - $site_width}]
    if {$widest_column - $column > $pitch} { error "no column width puts the pairs in the mirrored gaps" }
  }
  set width [expr {2 * $setting(edge) + 2 * $channel_width + $column}]
  dict create arm $arm column $column width $width height $height widest_column $widest_column gap $widest \
    pitch $pitch
}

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

# Outline: a rectangle of the derived size within the specification's area
item outline {
  set faults {}
  set corners [lmap {x y} $die_points {list $x $y}]
  if {[llength $corners] == 2} {
    set corners [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $die_y1] [list $die_x0 $die_y1]]
  }
  set on_box [lmap corner $corners {
    lassign $corner x y
    expr {([same $x $die_x0] || [same $x $die_x1]) && ([same $y $die_y0] || [same $y $die_y1]) ? 1 : [continue]}
  }]
  if {[llength $corners] != 4 || [llength $on_box] != 4 || [llength [lsort -unique $corners]] != 4} {
    lappend faults "DIEAREA corners [join $corners {, }] are not a rectangle"
  }
  set derived [derive_sizes]
  set area [expr {$width * $height}]
  if {$area > $limit(die_area_max)} { lappend faults "area [format %.0f $area] um2 over $limit(die_area_max)" }
  if {![same $width [dict get $derived width]] || ![same $height [dict get $derived height]]} {
    lappend faults "[um $width] x [um $height] um, the floorplan derives [um [dict get $derived width]] x\
      [um [dict get $derived height]]"
  }
  verdict $faults [format "rectangle %.2f x %.2f um, %.0f um2, at most %s (area bound %.0f), derived %.2f x %.2f" \
    $width $height $area $limit(die_area_max) $setting(area_bound) [dict get $derived width] [dict get $derived height]]
}

# Partitions: slots and orientations around the column and the arm, margins, and the statistics ports
item partitions {
  set faults {}
  foreach {name orient} $partition_places {
    if {![info exists cell($name)]} { error "$name missing" }
    lassign $cell($name) master status x y placed
    if {$master ne $partition_master} { lappend faults "$name is a $master" }
    if {$status ni {FIXED FIRM}} { lappend faults "$name not fixed" }
    if {[dict get $flow_orient $placed] ne $orient} { lappend faults "$name in [dict get $flow_orient $placed], not $orient" }
    set partition_box($name) [box_of $name]
  }
  set derived [derive_sizes]
  lassign $partition_box(u_channel0) x00 y00 x01 y01
  lassign $partition_box(u_channel1) x10 y10 x11 y11
  lassign $partition_box(u_channel2) x20 y20 x21 y21
  lassign $partition_box(u_channel3) x30 y30 x31 y31

  # Slots and margins
  foreach name $lower_pair {
    if {![same [lindex $partition_box($name) 1] [expr {$die_y0 + $setting(bottom_band)}]]} {
      lappend faults "$name at y = [um [lindex $partition_box($name) 1]], not on the $setting(bottom_band) um bottom band"
    }
  }
  foreach name $upper_pair {
    if {![same [lindex $partition_box($name) 3] [expr {$die_y1 - $setting(edge)}]]} {
      lappend faults "$name [um [expr {$die_y1 - [lindex $partition_box($name) 3]}]] um from the top edge"
    }
  }
  foreach name {u_channel0 u_channel3} {
    if {![same [lindex $partition_box($name) 0] [expr {$die_x0 + $setting(edge)}]]} {
      lappend faults "$name [um [expr {[lindex $partition_box($name) 0] - $die_x0}]] um from the left edge"
    }
  }
  foreach name {u_channel1 u_channel2} {
    if {![same [lindex $partition_box($name) 2] [expr {$die_x1 - $setting(edge)}]]} {
      lappend faults "$name [um [expr {$die_x1 - [lindex $partition_box($name) 2]}]] um from the right edge"
    }
  }

  # Column and arm
  set column [dict get $derived column]
  set arm [dict get $derived arm]
  foreach {left right} {u_channel0 u_channel1 u_channel3 u_channel2} {
    set gap [expr {[lindex $partition_box($right) 0] - [lindex $partition_box($left) 2]}]
    if {![same $gap $column]} { lappend faults "column between $left and $right [um $gap] um, not [um $column]" }
  }
  foreach {lower upper} {u_channel0 u_channel3 u_channel1 u_channel2} {
    set gap [expr {[lindex $partition_box($upper) 1] - [lindex $partition_box($lower) 3]}]
    if {![same $gap $arm]} { lappend faults "arm between $lower and $upper [um $gap] um, not [um $arm]" }
  }
  foreach a $partitions {
    foreach b [lrange $partitions [expr {[lsearch $partitions $a] + 1}] end] {
      if {[overlaps $partition_box($a) $partition_box($b)]} { lappend faults "$a overlaps $b" }
    }
  }

  # Statistics ports on the edge that faces the column
  set column_centre [expr {($x01 + $x10) / 2}]
  set facing 0
  foreach name $partitions {
    lassign $partition_box($name) px0 py0 px1 py1
    set pins [block_pins $name $statistics_ports]
    if {![llength $pins]} { lappend faults "$name has no statistics ports" }
    set away {}
    foreach pin $pins {
      lassign $pin pin x0 y0 x1 y1
      if {($px1 < $column_centre && [same $x1 $px1]) || ($px0 > $column_centre && [same $x0 $px0])} {
        incr facing
      } else {
        lappend away $pin
      }
    }
    if {[llength $away]} { lappend faults "$name has [llength $away] statistics ports away from the column" }
  }
  verdict $faults [format "R0, MY, R0, MY at (%.2f, %.2f), (%.2f, %.2f), (%.2f, %.2f), (%.2f, %.2f), column %.2f\
    and arm %.2f um as derived, edge %s um, %d statistics ports face the column" $x00 $y00 $x10 $y10 $x30 $y30 \
    $x20 $y20 $column $arm $setting(edge) $facing]
}

# Arm between the lower and upper pairs
proc arm_span {} {
  set bottom [tcl::mathfunc::max {*}[lmap name $::lower_pair {lindex [box_of $name] 3}]]
  set top [tcl::mathfunc::min {*}[lmap name $::upper_pair {lindex [box_of $name] 1}]]
  list $bottom $top
}

# Pins by edge
proc on_edge {edge box} {
  global die_x0 die_y0 die_x1 die_y1 eps
  lassign $box x0 y0 x1 y1
  lassign [arm_span] arm_bottom arm_top
  switch -- $edge {
    bottom { expr {abs($y0 - $die_y0) <= $eps && $x0 >= $die_x0 - $eps && $x1 <= $die_x1 + $eps} }
    top { expr {abs($y1 - $die_y1) <= $eps} }
    left { expr {abs($x0 - $die_x0) <= $eps && $y0 >= $arm_bottom - $eps && $y1 <= $arm_top + $eps} }
    right { expr {abs($x1 - $die_x1) <= $eps && $y0 >= $arm_bottom - $eps && $y1 <= $arm_top + $eps} }
  }
}
item pins {
  set misplaced {}
  set counts [dict create bottom 0 left 0 right 0]
  set top 0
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
    foreach shape $shapes {
      if {[on_edge top [lrange $shape 1 4]]} {
        lappend misplaced "$name on the top edge"
        incr top
        break
      }
    }
    if {$edge eq ""} {
      lappend misplaced "$name (no edge)"
      continue
    }
    foreach shape $shapes {
      if {![on_edge $edge [lrange $shape 1 4]]} {
        lappend misplaced "$name off the $edge edge[expr {$edge in $arm_edges ? " at the arm" : ""}]"
        break
      }
    }
    dict incr counts $edge
  }
  lassign [arm_span] arm_bottom arm_top
  verdict $misplaced "[dict get $counts bottom] on the bottom, [dict get $counts left] on the left and\
    [dict get $counts right] on the right edge within the arm from [um $arm_bottom] to [um $arm_top] um, $top on the top"
}

# Supply taps: five a rail, three on the bottom edge and two on the left, as listed for the sign-off
item taps {
  set faults {}
  set bottom_points [lmap fraction $bottom_fractions {expr "$die_x0 + $width * $fraction"}]
  set left_points [lmap fraction $left_fractions {expr "$die_y0 + $height * $fraction"}]
  set rails [lsort -unique [lmap name [array names port] {
    expr {[lindex $port($name) 1] eq "supply" ? [lindex $port($name) 0] : [continue]}
  }]]
  if {[lsort $rails] ne [lsort [array names listed]]} {
    lappend faults "supply pins on [join $rails {, }], the list names [join [lsort [array names listed]] {, }]"
  }
  foreach net_name $rails {
    if {![info exists special_use($net_name)] || $special_use($net_name) ni {POWER GROUND}} {
      lappend faults "$net_name is no supply net of the grid"
    }
    set shapes {}
    foreach name [array names port] {
      lassign $port($name) net use pin_shapes
      if {$net eq $net_name} { lappend shapes {*}$pin_shapes }
    }
    set taps [lmap shape $shapes {expr {[lindex $shape 0] eq $supply_layer ? [lrange $shape 1 4] : [continue]}}]
    if {[llength $taps] != [llength $shapes]} { lappend faults "$net_name has pins off $supply_layer" }
    if {[llength $taps] != $taps_per_rail} { lappend faults "$net_name has [llength $taps] taps" }

    # Match each bottom point with a tap on the bottom edge within the grid's tap offset
    foreach x $bottom_points {
      set hits [lmap box $taps {
        lassign [centre $box] cx cy
        expr {abs($cx - $x) <= $setting(tap_offset) + $eps && [same [lindex $box 1] $die_y0] ? 1 : [continue]}
      }]
      if {[llength $hits] != 1} { lappend faults "$net_name has [llength $hits] taps at x = [um $x] on the bottom" }
    }

    # Match each left point with a tap on the rail's strap nearest it at the left edge
    set edge_straps [lmap strap [expr {[info exists straps($net_name)] ? $straps($net_name) : {}}] {
      expr {[lindex $strap 0] <= $die_x0 + $eps && [lindex $strap 2] > $die_x0 ? $strap : [continue]}
    }]
    foreach y $left_points {
      set nearest ""
      foreach strap $edge_straps {
        set distance [expr {abs([lindex [centre $strap] 1] - $y)}]
        if {$nearest eq "" || $distance < $best} { lassign [list $strap $distance] nearest best }
      }
      if {$nearest eq ""} {
        lappend faults "$net_name has no $supply_layer strap at the left edge"
        continue
      }
      lassign $nearest - strap_low - strap_high
      set hits [lmap box $taps {
        lassign $box x0 y0 x1 y1
        expr {[same $x0 $die_x0] && $y0 >= $strap_low - $eps && $y1 <= $strap_high + $eps ? 1 : [continue]}
      }]
      if {[llength $hits] != 1} {
        lappend faults "$net_name has [llength $hits] taps on its strap from [um $strap_low] to [um $strap_high] um\
          nearest y = [um $y] on the left"
      }
    }

    # Keep the top and right edges free, and each tap on a shape of its own rail
    foreach box $taps {
      lassign $box x0 y0 x1 y1
      set at "([um [lindex [centre $box] 0]], [um [lindex [centre $box] 1]])"
      if {[same $y1 $die_y1]} { lappend faults "$net_name tap at $at on the top edge" }
      if {[same $x1 $die_x1]} { lappend faults "$net_name tap at $at on the right edge" }
      if {![same $y0 $die_y0] && ![same $x0 $die_x0]} { lappend faults "$net_name tap at $at off the bottom and left edges" }
      set on_strap 0
      foreach strap [expr {[info exists straps($net_name)] ? $straps($net_name) : {}}] {
        if {[contains $strap $box]} { set on_strap 1 }
      }
      if {!$on_strap} { lappend faults "$net_name tap at $at on no $supply_layer shape of its own" }
    }

    # Compare with the list of the sign-off
    if {![info exists listed($net_name)]} continue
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
  verdict $faults "[join $rails {, }] on $supply_layer: bottom within $setting(tap_offset) um of x =\
    [join [lmap x $bottom_points {um $x}] {, }], left on the straps nearest y = [join [lmap y $left_points {um $y}] {, }]\
    um, as [file tail $sources_file] lists them"
}

# Memories: in the arm beside the sample pins of the partition above, inside the die, overlapping nothing
item memories {
  set faults {}
  if {[llength $memories] != 2} { lappend faults "[llength $memories] instances of $memory_master" }
  lassign [arm_span] arm_bottom arm_top
  set arm [list [expr {$die_x0 + $setting(edge)}] [expr {$arm_bottom + $setting(halo)}] \
    [expr {$die_x1 - $setting(edge)}] [expr {$arm_top - $setting(halo)}]]
  foreach name $partitions {
    set pin_xs {}
    foreach pin [block_pins $name $sample_ports] {
      lappend pin_xs [lindex $pin 1] [lindex $pin 3]
    }
    if {![llength $pin_xs]} { error "$name has no sample pins in its abstract" }
    set sample_span($name) [list [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]]
  }
  set placed {}
  foreach name $memories {
    lassign $cell($name) master status x y orient
    set box [box_of $name]
    lassign $box x0 y0 x1 y1
    if {$status ni {FIXED FIRM}} { lappend faults "$name not fixed" }
    if {[dict get $flow_orient $orient] ne $memory_orient} {
      lappend faults "$name in [dict get $flow_orient $orient], not $memory_orient"
    }
    if {![contains $die $box]} { lappend faults "$name outside the die" }
    if {![contains $arm $box]} { lappend faults "$name outside the arm less its halo and edge margins" }

    # Sample pins of the partitions above it
    set clearance {}
    foreach partition $partitions {
      lassign [box_of $partition] partition_x0 partition_y0 partition_x1
      if {$partition_y0 < $y1 - $eps} continue
      lassign $sample_span($partition) low high
      if {$x0 < $high - $eps && $x1 > $low + $eps} {
        lappend faults "$name under the sample pins of $partition from [um $low] to [um $high] um"
      } elseif {$x0 < $partition_x1 && $x1 > $partition_x0} {
        lappend clearance [expr {max($low - $x1, $x0 - $high)}]
      }
    }

    # Overlaps with blocks and cells
    foreach other $blocks {
      if {$other ne $name && [overlaps $box [box_of $other]]} { lappend faults "$name overlaps $other" }
    }
    set covered 0
    foreach cell_name [array names cell] {
      set cell_master [lindex $cell($cell_name) 0]
      if {[info exists kind($cell_master)] && $kind($cell_master) eq "CORE" && [overlaps $box [box_of $cell_name]]} {
        incr covered
      }
    }
    if {$covered} { lappend faults "$name overlaps $covered standard cells" }
    set clearance_text [expr {[llength $clearance] ? ", [um [tcl::mathfunc::min {*}$clearance]] um beside the\
      sample pins above" : ""}]
    lappend placed "$name at ([um $x0], [um $y0]) in [dict get $flow_orient $orient]$clearance_text"
  }
  verdict $faults "[join $placed {, }], inside the arm from [um $arm_bottom] to [um $arm_top] um"
}

# Utilization of the rows outside the partitions and memories, without fill and decap cells
# Port and read registers: the register port's output registers at the left edge and the tap link's at the right,
# within the floorplan's depth and a cell, and each memory's read registers in its rows under it, within its length
item registers {
  set faults {}
  set reach [expr {$setting(edge_depth) + 20.0}]
  set counts {}
  foreach {patterns side} {{reg_rdata* reg_ack} left {tap_*} right} {
    set registers [port_registers $patterns]
    if {![llength $registers]} { lappend faults "no register drives [join $patterns {, }]" }
    foreach name $registers {
      lassign [box_of $name] x0 y0 x1 y1
      set distance [expr {$side eq "left" ? $x0 - $die_x0 : $die_x1 - $x1}]
      if {$distance > $reach} { lappend faults "$name [um $distance] um from the $side edge" }
    }
    lappend counts [llength $registers]
  }
  set band [expr {$setting(memory_rows) * $row_height + $setting(halo) + $row_height}]
  foreach memory $memories {
    lassign [box_of $memory] mx0 my0 mx1 my1
    set readers {}
    foreach key [array names ::net_of "$memory,A_DOUT*"] {
      foreach member $net_members($net_of($key)) {
        lassign $member inst pin
        if {$pin eq "D" && [info exists cell($inst)]} { lappend readers $inst }
      }
    }
    if {[llength $readers] < 48} { lappend faults "$memory: [llength $readers] read registers, not 48" }
    foreach name $readers {
      lassign [box_of $name] x0 y0 x1 y1
      if {$y1 > $my0 || $y0 < $my0 - $band || $x0 < $mx0 - 20.0 || $x1 > $mx1 + 20.0} {
        lappend faults "$name not in the rows under $memory"
      }
    }
    lappend counts [llength $readers]
  }
  verdict $faults "[lindex $counts 0] register port and [lindex $counts 1] tap link registers within [um $reach] um\
    of their edges, [join [lrange $counts 2 end] { and }] read registers in the [um $band] um under their memories"
}

item utilization {
  set row_area 0.0
  foreach row $rows {
    set free [overlap_area $row $row]
    foreach name $blocks {
      set free [expr {$free - [overlap_area $row [box_of $name]]}]
    }
    set row_area [expr {$row_area + $free}]
  }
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
    set cell_area [expr {$cell_area + [overlap_area $box $box]}]
  }

  # Least fill: the chain report's flops at the smallest scan flop's area
  set scan_areas [lmap master [array names size] {
    expr {[info exists pin_use($master,SCD)] ? [tcl::mathop::* {*}$size($master)] : [continue]}
  }]
  if {![llength $scan_areas]} { error "no scan flop in the LEFs" }
  set flops [tcl::mathop::+ 0 {*}[lmap chain [array names reported] {lindex $reported($chain) 4}]]
  if {$row_area <= 0 || !$flops} { error "no rows or no flops in the chain report" }
  set utilization_least [expr {$flops * [tcl::mathfunc::min {*}$scan_areas] / $row_area}]
  set utilization_most [expr {$setting(place_density) + ($layout eq "final" ? $utilization_after_placement : 0.0)}]
  set utilization [expr {$cell_area / $row_area}]
  set ok [expr {$utilization >= $utilization_least && $utilization <= $utilization_most + 1e-9}]

  # Report the fill of the whole outline too, with each block counted at its outline
  set placed_area 0.0
  foreach name [array names cell] {
    set master [lindex $cell($name) 0]
    if {![info exists kind($master)] || $kind($master) ni {CORE BLOCK} || [info exists filler($master)]} continue
    set box [box_of $name]
    set placed_area [expr {$placed_area + [overlap_area $box $box]}]
  }
  verdict [expr {$ok ? {} : [list "outside the bounds"]}] \
    [format "%.1f%% (%.0f of %.0f um2 of rows), from %.1f%% (%d scan flops) to %.0f%% on the %s layout (placement\
      density %.0f%%); the outline holds %.1f%%; %d fill cells left out" \
      [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $utilization_least}] $flops \
      [expr {100 * $utilization_most}] $layout [expr {100 * $setting(place_density)}] \
      [expr {100 * $placed_area / ($width * $height)}] $fillers]
}

# Routing layers: signals up to the limits' top layer, the supply layer for the grid alone
item layers {
  set faults {}
  set top [lsearch $metal_order $top_signal_layer]
  if {$top < 0} { error "unknown layer $top_signal_layer" }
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
  set routed {}
  set highest_used ""
  foreach layer $metal_order {
    if {![info exists net_layers($layer)]} continue
    lappend routed {*}$net_layers($layer)
    set highest_used $layer
    if {[lsearch $metal_order $layer] > $top} { lappend faults "[llength $net_layers($layer)] signal nets on $layer" }
  }
  if {[llength $supply_via_nets]} {
    lappend faults "[llength $supply_via_nets] signal nets with vias to $supply_layer ([first $supply_via_nets 2])"
  }
  set supply_users {}
  foreach name [array names special_layers] {
    if {$supply_layer ni $special_layers($name)} continue
    lappend supply_users $name
    if {$special_use($name) ni {POWER GROUND}} { lappend faults "$name ($special_use($name)) on $supply_layer" }
  }
  set routed_count [llength [lsort -unique $routed]]
  set routing [expr {$routed_count ? "$routed_count routed signal nets up to $highest_used" : \
    "no signal routes in this layout"}]
  verdict $faults "signals on $setting(signal_layers), $routing, grid on [join $pdn_layers {, }], $supply_layer\
    carries [join [lsort $supply_users] {, }] alone"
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

puts "check_floorplan_rect: $failures of [llength $results] items failed"
puts "FLOORPLAN-RECT [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
