# The top's registers against the slices' registers, on the global route's
# parasitics. The tree's estimate put the top's registers 20 ps after their
# target at SS (top_cts_8), while the routed top had them early: top 390.1 to
# 478.9 ps, slices 457.3 to 494.5 ps, a window of 104.4 ps through the
# hierarchy (flat_timing_1). The H-tree's long wires came out slower and the
# top's own tree faster than the placement estimate had them.
#
# Here the top's tree is balanced again as the design review's fix for R7
# gives it, on these parasitics: the mean latency of the top's registers at SS
# against the root-to-tap arrival plus the slice's mean tap-to-register
# latency from its view. Delay buffers go ahead of the head of the top's tree
# when the top is early, and ahead of both branches when it is late, until
# the two lie within half a buffer's delay. FF is reported beside it.
#
# The parasitics come from the project's layer values (route_parasitics.tcl),
# which give the clock nets their own capacitance: with the platform's
# values, extraction moved the top's registers against the slices' by 12.2
# to 19.1 ps in five runs, and the target was the slices' mean plus a bias;
# with the project's it moved them by 0.1 ps on the top of
# make_signoff_06164a8 (parasitics_top_1), so the target is the slices' mean.
#
# Sourced by groute.tcl after the global route, with both corners loaded.

set balance_buffer BUFx4_ASAP7_75t_$vt_primary
set balance_added 0
set balance_threshold 10.0
set balance_bias 0.0

proc balance_arrival {pin_name corner} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk $corner]} {
    error "clock balance: no clk arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

source flow/rdu_top/slice_view.tcl

# earliest, mean and latest register of the top, and of the slices, at a corner
proc balance_ranges {corner} {
  set arrivals [lmap tap [slice_taps] {balance_arrival $tap $corner}]
  lassign [slice_view_latency $corner] slice_mean slice_min slice_max
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set times [lsort -real $times]
  set tap_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [lindex $times end] \
    [expr {[tcl::mathfunc::min {*}$arrivals] + $slice_min}] [expr {$tap_mean + $slice_mean}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] + $slice_max}]]
}

# the top's target, the slices' mean plus the bias, less the mean latency of
# its registers at SS: above zero when the top's registers come early
proc balance_offset {} {
  lassign [balance_ranges SS] top_low top_mean top_high slice_low slice_mean slice_high
  return [expr {$slice_mean + $::balance_bias - $top_mean}]
}

proc balance_line {label} {
  set line "$label:"
  foreach corner {SS FF} {
    lassign [balance_ranges $corner] top_low top_mean top_high slice_low slice_mean slice_high
    set window [expr {max($top_high, $slice_high) - min($top_low, $slice_low)}]
    append line [format " %s top %.1f, mean %.1f, to %.1f ps; slices %.1f, mean %.1f, to %.1f ps at a tap slew of %.1f ps; window %.1f ps;" \
      $corner $top_low $top_mean $top_high $slice_low $slice_mean $slice_high $::slice_view_slew($corner) $window]
  }
  return $line
}

# one delay buffer ahead of a tree buffer's input, beside the driver of the
# net that feeds it; the new net keeps the tree's spacing rule
proc balance_delay {load_pin} {
  global balance_buffer balance_added
  set block [ord::get_db_block]
  set inst [$block findInst [lindex [split $load_pin /] 0]]
  set feed [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock balance: the net ahead of $load_pin has no driving cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$driver getBBox]
  insert_buffer -buffer_cell $balance_buffer -load_pins [list $load_pin] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_balance_[incr balance_added] -net_name clock_balance_net_$balance_added
  # the names get a number appended, so the new net is the one that now
  # feeds the load
  set net [[$inst findITerm A] getNet]
  if {$net eq $feed} {
    error "clock balance: no buffer went in ahead of $load_pin"
  }
  $net setSigType CLOCK
  assign_ndr -ndr clock_spacing -net [$net getName]
}

proc balance_step {side} {
  if {$side eq "head"} {
    balance_delay clock_top_head/A
  } else {
    balance_delay clock_branch_south/A
    balance_delay clock_branch_north/A
  }
}

set balance_report [open $report_dir/clock_balance.txt w]
puts $balance_report [balance_line "global route"]
set offset [balance_offset]
set side [expr {$offset > 0 ? "head" : "branches"}]
puts $balance_report [format "SS: target (slices' mean + %.1f ps) less the top registers' mean %.1f ps" $balance_bias $offset]
# a delay buffer moves the top by 20 to 25 ps at SS, so an offset within
# half of that stays
if {abs($offset) > $balance_threshold} {
  global_route -start_incremental
  # the placer's grid must exist before insert_buffer legalises the new
  # buffer, or it stops with a floating-point exception (signal 8 in
  # dpl::Opendp::pointOffMacro); the placement is legal, so nothing moves
  detailed_placement
  balance_step $side
  detailed_placement
  global_route -end_incremental
  estimate_route_parasitics
  set after [balance_offset]
  set step [expr {abs($offset - $after)}]
  puts $balance_report [format "one step ahead of the %s: %.1f ps" $side $step]
  if {$step < 1.0} {
    close $balance_report
    error "clock balance: a delay buffer ahead of the $side moved the top by [format %.1f $step] ps"
  }
  # further steps only while the offset keeps its sign
  set needed [expr {$offset * $after > 0 ? int(round(abs($after) / $step)) : 0}]
  if {$needed > 10} {
    close $balance_report
    error "clock balance: $needed more delay buffers ahead of the $side would be needed"
  }
  if {$needed > 0} {
    global_route -start_incremental
    for {set k 0} {$k < $needed} {incr k} {
      balance_step $side
    }
    detailed_placement
    global_route -end_incremental
    estimate_route_parasitics
  }
}
puts $balance_report [format "delay buffers %d ahead of the %s" $balance_added $side]
puts $balance_report [format "SS: target (slices' mean + %.1f ps) less the top registers' mean %.1f ps" $balance_bias [balance_offset]]
puts $balance_report [balance_line "balanced"]
close $balance_report
puts [exec cat $report_dir/clock_balance.txt]
