# Slews over the limit on the routed top, mended on the routed database. The
# repair rounds at global route leave some long nets whose buffers the
# legaliser took far from their places: after top_route_10 and its ECO,
# sign-off found 16 pins over the 0.32 ns limit (worst 0.909 ns), each the
# input of a repair buffer on a net of about 220 um that runs across the west
# slice (signoff_top_6). Here each such net gets a buffer halfway along a path
# that keeps to the spine: from the driver to the spine, along the spine, then
# out to the load. The new buffers are placed with every other cell locked,
# the nets that they cut lose their wires, and the routers run on those nets
# alone. The slews left afterwards are reported, on estimated parasitics for
# the new nets; sign-off judges them on its own extraction.
#
# Reads 6_eco.odb and 6_route.spef (the threshold swaps keep every footprint,
# so the parasitics still hold), writes 6_slew.odb. The stage has not yet
# routed a database to its end (runs/top_route.rst), so the final stage still
# reads 6_eco.odb.
source flow/common/load.tcl
foreach lib $libs(FF) {
  read_liberty $lib
}
read_liberty $slice_lib(SS)
read_liberty $slice_lib(FF)
set mode [sta::cmd_mode_name]
define_scene SS -mode $mode -liberty [concat $libs(SS) [list $sram_lib $slice_lib(SS)]]
define_scene FF -mode $mode -liberty [concat $libs(FF) [list $sram_lib $slice_lib(FF)]]

read_db $build_dir/6_eco.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# the router's layers and adjustments as in the route stage: without them the
# incremental global route of the first run of this stage took the kit's
# defaults, and the detailed router stopped in its third pass on a pin with
# no access point (DRT-1231)
set_layers
set_routing_adjustment
set_dont_use $dont_use_cells
foreach scene {SS FF} {
  read_spef -corner $scene $build_dir/6_route.spef
}

set slew_buffer BUFx12f_ASAP7_75t_$vt_primary

# input pins over their slew limit, worst first, from the checker's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {![dict exists $pins $pin]} {
        dict set pins $pin [list $limit $slew]
      }
    }
  }
  if {[dict size $pins] == 0 && [string match *VIOLATED* $text]} {
    error "slew: the checker reports violations in lines that this stage does not read"
  }
  return $pins
}

# the spine: the gap between the west and the east slices
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}
set margin [expr {round(2.0 * $dbu)}]
set spine_low [expr {$west_edge + $margin}]
set spine_high [expr {$east_edge - $margin}]

# the point halfway along driver, spine, spine, load
proc halfway {xd yd xl yl} {
  global spine_low spine_high
  set xs [expr {min(max($xd, $spine_low), $spine_high)}]
  set points [list [list $xd $yd] [list $xs $yd] [list $xs $yl] [list $xl $yl]]
  set total 0
  for {set k 1} {$k < 4} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] x0 y0
    lassign [lindex $points $k] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$total / 2.0}]
  for {set k 1} {$k < 4} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] x0 y0
    lassign [lindex $points $k] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length && $length > 0} {
      set part [expr {$left / double($length)}]
      return [list [expr {round($x0 + $part * ($x1 - $x0))}] [expr {round($y0 + $part * ($y1 - $y0))}] $total]
    }
    set left [expr {$left - $length}]
  }
  return [list $xl $yl $total]
}

set report [open $report_dir/slew_summary.txt w]
set violators [slew_violators]
puts $report "pins over the slew limit before: [dict size $violators]"
set cut_nets [dict create]
set inserted 0
if {[dict size $violators] > 0} {
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  dict for {pin_name values} $violators {
    set sta_pin [get_pins -quiet $pin_name]
    if {[llength $sta_pin] != 1} {
      error "slew: $pin_name over its limit is not a cell pin"
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
    if {[dict exists $cut_nets [$net getName]]} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "slew: the net [$net getName] at $pin_name has no driving cell"
    }
    lassign [$driver getAvgXY] found xd yd
    lassign [$iterm getAvgXY] found xl yl
    lassign [halfway $xd $yd $xl $yl] x y length
    insert_buffer -buffer_cell $slew_buffer -load_pins [list $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_eco_[incr inserted] -net_name slew_eco_net_$inserted
    set new_net [$iterm getNet]
    if {$new_net eq $net} {
      error "slew: no buffer went in ahead of $pin_name"
    }
    dict set cut_nets [$net getName] $net
    dict set cut_nets [$new_net getName] $new_net
    puts $report [format "%s: %.3f ns (limit %.3f), net %s of %.1f um by the spine, buffer at (%.2f, %.2f) um" \
      $pin_name [lindex $values 1] [lindex $values 0] [$net getName] [expr {$length / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supply_pins
  dict for {name net} $cut_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report $report_dir/slew_drc.rpt
  file delete $drc_report
  set detail_args [list -output_drc $drc_report -verbose 1]
  if {[info exists route_passes]} {
    lappend detail_args -droute_end_iter $route_passes
  }
  # a pin that loses its access point beside a new buffer stops the router
  # (DRT-1231): its net loses its wire too and the router runs again
  set attempts 3
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {tee -variable slew_route_log [list detailed_route {*}$detail_args]} message]} {
      break
    }
    set lost [regexp -all -inline {Pin (\S+) does not have access point} $slew_route_log]
    if {[llength $lost] == 0 || $attempt == $attempts} {
      error "slew: detailed route stopped: $message"
    }
    foreach {match pin_name} $lost {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "slew: the router names $pin_name, which is not in the design"
      }
      set lost_net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      puts $report "router attempt $attempt stopped on $pin_name (DRT-1231): net [$lost_net getName] routed again"
      if {[$lost_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$lost_net getWire]
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  if {![file exists $drc_report]} {
    error "slew: the router wrote no violation report"
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  puts $report "buffers $inserted, router violations $violations"
  # the new nets have no extracted parasitics here; they are estimated from
  # their placement, and sign-off extracts them all
  estimate_parasitics -placement
  set left [slew_violators]
  puts $report "pins over the slew limit after, new nets estimated: [dict size $left]"
  dict for {pin_name values} $left {
    puts $report [format "  left: %s %.3f ns" $pin_name [lindex $values 1]]
  }
  if {$violations > 0} {
    close $report
    puts [exec cat $report_dir/slew_summary.txt]
    error "slew: $violations router violations after the buffers"
  }
} else {
  puts $report "buffers 0"
}
close $report
puts [exec cat $report_dir/slew_summary.txt]
write_db $build_dir/6_slew.odb
