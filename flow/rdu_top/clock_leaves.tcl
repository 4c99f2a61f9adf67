# Late clock leaves of the top's own tree, made faster on the routed
# database. Sign-off holds every port register of clk within 50 ps of the
# mean register arrival; on top_route_12 one register of the return FIFO,
# at the end of a register leaf that the tree stage had split, came 51.2 ps
# after the mean at SS (signoff_top_8), its leaf buffer taking 97.4 ps. A
# leaf buffer's next faster threshold flavour has the same footprint and pin
# layout, so the routing stays as it is; the SLVT copy of that buffer took
# the register 10.1 ps earlier at SS.
#
# Here every leaf buffer that drives a register more than leaf_late_limit
# after the mean at SS moves to the next faster flavour (R to L to SL), one
# at a time, and goes back if it costs setup at SS or hold at SS or FF below
# the floor that the database had before (its own slack, or zero if that is
# lower). The limit keeps 5 ps of margin to sign-off's 50 ps.
#
# Sourced by final.tcl, with SS and FF loaded, the constraints read and the
# routed parasitics annotated; writes reports/clock_leaves.txt.

set leaf_late_limit 45.0
set leaf_flavours {R L SL}

# register clock pins of clk and their arrival at SS and FF, in ps, with the
# mean at SS
proc leaf_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk]} {
    error "clock leaves: no register clocked by clk"
  }
  set arrivals [dict create]
  set sum 0.0
  dict for {pin corners} [dict get $all clk] {
    foreach scene {SS FF} {
      if {![dict exists $corners $scene]} {
        error "clock leaves: no $scene arrival at [sta::get_full_name $pin]"
      }
    }
    set ss [sta::time_sta_ui [dict get $corners SS]]
    dict set arrivals [sta::get_full_name $pin] [list $ss [sta::time_sta_ui [dict get $corners FF]]]
    set sum [expr {$sum + $ss}]
  }
  return [list $arrivals [expr {$sum / [dict size $arrivals]}]]
}

# the buffer that drives a register's clock pin, or "" when a gate drives it
proc leaf_driver {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

proc leaf_faster {master_name} {
  global leaf_flavours
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> base flavour]} {
    return ""
  }
  set index [lsearch -exact $leaf_flavours $flavour]
  if {$index < 0 || $index == [llength $leaf_flavours] - 1} {
    return ""
  }
  return $base[lindex $leaf_flavours [expr {$index + 1}]]
}

proc leaf_floors_broken {floors} {
  if {[sta::worst_slack -max -scene SS] < [dict get $floors setup]} {
    return 1
  }
  foreach scene {SS FF} {
    if {[sta::worst_slack -min -scene $scene] < [dict get $floors $scene]} {
      return 1
    }
  }
  return 0
}

set leaf_report [open $report_dir/clock_leaves.txt w]
lassign [leaf_arrivals] arrivals mean
set latest [tcl::mathfunc::max {*}[lmap {pin times} $arrivals {lindex $times 0}]]
puts $leaf_report [format "before: %d registers, mean %.1f ps at SS, latest %.1f ps after it" \
  [dict size $arrivals] $mean [expr {$latest - $mean}]]

set leaves [dict create]
dict for {pin times} $arrivals {
  set late [expr {[lindex $times 0] - $mean}]
  if {$late <= $leaf_late_limit} continue
  set driver [leaf_driver $pin]
  if {$driver eq ""} {
    puts $leaf_report [format "  %s %.1f ps late, driven by no buffer" $pin $late]
    continue
  }
  set name [$driver getName]
  if {![dict exists $leaves $name] || [dict get $leaves $name] < $late} {
    dict set leaves $name $late
  }
}

set floors [dict create setup [expr {min([sta::worst_slack -max -scene SS], 0.0)}]]
foreach scene {SS FF} {
  dict set floors $scene [expr {min([sta::worst_slack -min -scene $scene], 0.0)}]
}
set db [ord::get_db]
set swapped 0
foreach {name late} [lsort -stride 2 -real -index 1 -decreasing $leaves] {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  set new [leaf_faster $old]
  if {$new eq "" || [$db findMaster $new] eq "NULL"} {
    puts $leaf_report [format "  %s (%s), registers up to %.1f ps late: no faster flavour" $name $old $late]
    continue
  }
  $inst swapMaster [$db findMaster $new]
  if {[leaf_floors_broken $floors]} {
    $inst swapMaster [$db findMaster $old]
    puts $leaf_report [format "  %s (%s), registers up to %.1f ps late: %s taken back, it cost setup or hold" $name $old $late $new]
    continue
  }
  incr swapped
  puts $leaf_report [format "  %s, registers up to %.1f ps late: %s to %s" $name $late $old $new]
}

lassign [leaf_arrivals] arrivals mean
set latest [tcl::mathfunc::max {*}[lmap {pin times} $arrivals {lindex $times 0}]]
puts $leaf_report [format "after: %d leaf buffers swapped, mean %.1f ps at SS, latest %.1f ps after it" \
  $swapped $mean [expr {$latest - $mean}]]
foreach scene {SS FF} {
  puts $leaf_report [format "%s: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $leaf_report
puts [exec cat $report_dir/clock_leaves.txt]
