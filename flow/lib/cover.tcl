# Obstruction cover

# Cover a die with boxes that leave out the given holes, cut in slabs across
# the first axis and merged where neighbouring slabs agree
proc cover_around {die holes axis} {
  lassign [expr {$axis eq "x" ? {0 2 1 3} : {1 3 0 2}}] lo hi lo_across hi_across
  set cuts [list [lindex $die $lo] [lindex $die $hi]]
  foreach hole $holes {
    lappend cuts [lindex $hole $lo] [lindex $hole $hi]
  }
  set cuts [lsort -integer -unique $cuts]
  set pieces {}
  set previous ""
  set slab_start ""
  foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
    set spans {}
    foreach hole $holes {
      if {[lindex $hole $lo] <= $start && [lindex $hole $hi] >= $end} {
        lappend spans [list [lindex $hole $lo_across] [lindex $hole $hi_across]]
      }
    }
    set free {}
    set from [lindex $die $lo_across]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_lo span_hi
      if {$span_lo > $from} {
        lappend free [list $from $span_lo]
      }
      set from [expr {max($from, $span_hi)}]
    }
    if {$from < [lindex $die $hi_across]} {
      lappend free [list $from [lindex $die $hi_across]]
    }
    if {$free ne $previous} {
      if {$previous ne ""} {
        lappend pieces [list $slab_start $start $previous]
      }
      set slab_start $start
      set previous $free
    }
  }
  if {$previous ne ""} {
    lappend pieces [list $slab_start [lindex $cuts end] $previous]
  }
  set boxes {}
  foreach piece $pieces {
    lassign $piece along_lo along_hi free
    foreach span $free {
      lassign $span across_lo across_hi
      if {$axis eq "x"} {
        lappend boxes [list $along_lo $across_lo $along_hi $across_hi]
      } else {
        lappend boxes [list $across_lo $along_lo $across_hi $along_hi]
      }
    }
  }
  return $boxes
}
