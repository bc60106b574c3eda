# Scan chains by location

set db [ord::get_db]
set block_db [ord::get_db_block]
set scan_masters [concat [dict values $scan_twins] sg13g2_sdfbbp_1]

# Net on a pin, made if the pin has none
proc net_of {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block_db $name]
    $pin connect $net
  }
  return $net
}

# Instance of a master, placed at a point
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block_db [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Order each clock domain's flops along a serpentine of horizontal bands
set_mode func
set domains {}
foreach clock {sample_clk core_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $serpentine_pitch)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst $clock]
  }
  dict set domains $clock [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lrange $entry 2 3}]
}
set sample_order [dict get $domains sample_clk]
set core_order [dict get $domains core_clk]

# Cut the order into balanced chains
set total [expr {[llength $sample_order] + [llength $core_order]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {$base + ($extra > 0) > $chain_limit} {
  error "scan: $total flops need chains of [expr {$base + 1}], over $chain_limit"
}

# Share the sample domain out over the first chains
# The scan ports are timed against core_clk, so every chain ends on a core
# domain flop. Each of the first chains starts with a share of the sample
# domain and goes on into the core domain behind a lockup latch.
set shared [expr {int(ceil(double([llength $sample_order]) / max($base - 1, 1)))}]
if {$shared > $chain_count} {
  error "scan: [llength $sample_order] sample domain flops need $shared chains, over $chain_count"
}
set chains {}
set sample_start 0
set core_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set share 0
  if {$chain < $shared} {
    set share [expr {([llength $sample_order] - $sample_start) / ($shared - $chain)}]
  }
  set members [concat [lrange $sample_order $sample_start [expr {$sample_start + $share - 1}]] \
    [lrange $core_order $core_start [expr {$core_start + $length - $share - 1}]]]
  incr sample_start $share
  incr core_start [expr {$length - $share}]

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {$length - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set name [[lindex $members $index 0] getName]
    set first_stage 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} break
  }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $moved]]
  }
  lappend chains $members
}

# Stitch each chain from its scan input to its scan output
# Chain 0 takes bit chain_first_bit of both scan ports, the next chain the
# bit after it, and so on.
set report [open $build/global/chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$chain_first_bit + $chain}]
  set port_in [$block_db findBTerm "$scan_in\[$bit\]"]
  if {$port_in eq "NULL"} {
    error "scan: no port $scan_in\[$bit\] for chain $chain"
  }
  set source [net_of $port_in "${scan_in}_net_$chain"]
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst clock
    lassign [$inst getLocation] x y

    # Lockup latch where the chain changes clock domain
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [new_cell $lockup_master scan_lockup_${chain}_$position $x $y]
      set tie [new_cell sg13g2_tiehi scan_lockup_tie_${chain}_$position $x $y]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [net_of [$tie findITerm L_HI] scan_lockup_high_${chain}_$position]
      # Name the output net apart from the latch, because a netlist reader
      # refuses a net and an instance of the same name
      set source [net_of [$latch findITerm Q] scan_lockup_q_${chain}_$position]
      puts $report "chain $chain lockup [$latch getName] $previous_clock to $clock"
      incr lockups
    }

    [$inst findITerm SCD] connect $source
    set source [net_of [$inst findITerm Q] scan_chain_${chain}_$position]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # Drive the scan output from the chain, in place of its tie-off
  set port_out [$block_db findBTerm "$scan_out\[$bit\]"]
  if {$port_out eq "NULL"} {
    error "scan: no port $scan_out\[$bit\] for chain $chain"
  }
  set port_net [$port_out getNet]
  foreach pin [$port_net getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    $pin disconnect
    set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  # Leave the buffer out where the stage buffers the ports after the stitch
  if {$chain_end_buffer eq ""} {
    $port_out connect $source
    odb::dbNet_destroy $port_net
  } else {
    lassign [$previous_inst getLocation] x y
    set buffer [new_cell $chain_end_buffer scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
  }
  set first [lindex $chains $chain 0 0]
  puts $report "chain $chain ports $scan_in\[$bit\] $scan_out\[$bit\] length $position first [$first getName] last [$previous_inst getName]"
}
close $report
puts "scan: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], $lockups lockup latches"
