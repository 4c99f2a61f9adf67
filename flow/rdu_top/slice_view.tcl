# The slice's own clock latency as its timing view gives it, for the top's
# tree to be balanced against (the design review's fix for R7): root-to-tap
# arrival plus the slice's mean tap-to-register latency.
#
# The view holds one line per slew at its clock port (abstract.tcl writes
# "clk <slew> <mean> <earliest> <latest>" in ps); the latency is read at the
# slew that the top's tree gives the slices' clock ports, by linear
# interpolation. With the port's slew left at zero the view put the slices'
# registers 168.5 ps after their tap at SS, where the flat timing of both
# routed levels found 213 ps (flat_timing_2), and the top's tree was balanced
# that much too early; part of that gap was the view's own fault, written
# without the block's parasitics.
#
# Sourced by clock.tcl and clock_balance.tcl.

# the clock ports of the four slice instances
proc slice_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend taps [$inst getName]/clk
    }
  }
  if {[llength $taps] != 4} {
    error "slice view: [llength $taps] slice instances, four expected"
  }
  return $taps
}

# the late rising slew at a pin at one corner (ps)
proc slice_tap_slew {pin_name corner} {
  sta::worst_slack -max
  sta::redirect_string_begin
  report_slews -scenes $corner [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {\^ *([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "slice view: no rising slew at $pin_name at $corner in '[string trim $text]'"
  }
  return $late
}

# mean, earliest and latest latency of the slice's registers at a corner, at
# the mean slew of the slices' clock ports
proc slice_view_latency {corner} {
  global abstract_dir slice_master
  set latency_file $abstract_dir/${slice_master}_$corner.latency
  if {![file exists $latency_file]} {
    error "slice view: $latency_file does not exist"
  }
  set rows {}
  foreach line [split [string trim [exec cat $latency_file]] "\n"] {
    if {[string trim $line] eq "clk ideal"} {
      error "slice view: the view at $corner has an ideal clock, so its latency is unknown"
    }
    if {[llength $line] != 5 || [lindex $line 0] ne "clk"} {
      error "slice view: '$line' in $latency_file is not 'clk <slew> <mean> <earliest> <latest>'"
    }
    lappend rows [lrange $line 1 end]
  }
  set rows [lsort -real -index 0 $rows]
  if {[llength $rows] < 2} {
    error "slice view: $latency_file holds [llength $rows] slews, two or more expected"
  }
  set slews [lmap tap [slice_taps] {slice_tap_slew $tap $corner}]
  set slew [expr {[tcl::mathop::+ {*}$slews] / double([llength $slews])}]
  set low [lindex $rows 0 0]
  set high [lindex $rows end 0]
  if {$slew < $low || $slew > $high} {
    error "slice view: the taps' slew at $corner is [format %.1f $slew] ps, outside the view's $low to $high ps"
  }
  for {set k 1} {$k < [llength $rows]} {incr k} {
    set above [lindex $rows $k]
    if {$slew <= [lindex $above 0]} {
      set below [lindex $rows [expr {$k - 1}]]
      set part [expr {($slew - [lindex $below 0]) / double([lindex $above 0] - [lindex $below 0])}]
      set values {}
      foreach a [lrange $below 1 end] b [lrange $above 1 end] {
        lappend values [expr {$a + $part * ($b - $a)}]
      }
      set ::slice_view_slew($corner) $slew
      return $values
    }
  }
  error "slice view: no line of $latency_file covers [format %.1f $slew] ps"
}
