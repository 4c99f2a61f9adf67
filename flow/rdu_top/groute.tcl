source flow/common/load.tcl

# fast corner beside the slow one, each with its own slice view, for the
# repair on the global route's parasitics
foreach lib $libs(FF) {
  read_liberty $lib
}
read_liberty $slice_lib(SS)
read_liberty $slice_lib(FF)
set mode [sta::cmd_mode_name]
define_scene SS -mode $mode -liberty [concat $libs(SS) [list $sram_lib $slice_lib(SS)]]
define_scene FF -mode $mode -liberty [concat $libs(FF) [list $sram_lib $slice_lib(FF)]]

read_db $build_dir/5_cts.odb

# constraints with the tree built, so that the router knows the clock nets
set ::clock_tree_built 1
read_constraints
set_layers
set_routing_adjustment
set_dont_use $dont_use_cells
source flow/rdu_top/hold.tcl
source flow/rdu_top/route_parasitics.tcl
set block [ord::get_db_block]

# global route with the clock nets; the slices leave M7 and the upper part of
# each M6 band open, so the top's wires over them stay there
tee -variable route_log [list global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt]
if {![regexp -line {^Total\s.*\s(\d+)$} $route_log -> overflow]} {
  error "route: no congestion table in the global router's report"
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  error "route: global route overflow $overflow, see $report_dir/route_congestion.rpt"
}

# the top's registers balanced against the slices' on the global route's
# parasitics, and the port budgets taken again against the balanced tree
estimate_route_parasitics
source flow/rdu_top/clock_balance.tcl
read_constraints

# repair on the global route's parasitics: the tree's estimate left the top
# at +0.8 ps of setup at SS, and the routed top missed by 94.3 ps on the link
# skid's read select and its fanout tree, by 10.1 ps of hold at FF on the
# gradient inputs, and had 98 slews over the limit (signoff_top_3); slews and
# capacitance first, then setup on the worst paths, then hold at both corners.
# Slews are repaired to 15 % under their limit: top_route_12 had no pin over
# it on the global route's parasitics, and extracted, one net of 96 loads
# read 0.327 ns at SS and 0.342 ns at FF against 0.32 ns (signoff_top_8).
# That margin alone changed nothing (top_route_13, stopped: the same repair,
# cell for cell), so the estimate misjudges that net by more. Extracted, the
# nets with the highest slews but for two-pin wires are the widest ones: 96
# loads at 0.327 ns, then 101 and 81 loads at 0.272 and 0.269 ns at SS,
# against 11 loads at 0.301 ns for the one narrow net near them; 131 signal
# nets of the top have more than 64 loads. The repairs therefore also split
# every signal net to at most 64 loads
set route_slew_margin 15
set route_max_fanout 64
set_max_fanout $route_max_fanout [current_design]
proc timing_line {label} {
  set line "$label:"
  foreach scene {SS FF} {
    append line [format " %s setup %.1f ps (TNS %.1f ps), hold %.1f ps;" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  append line " pins over the slew limit [sta::max_slew_violation_count]"
  return $line
}
# overflow of the global route as the database holds it, usage over capacity
# summed over every gcell of the signal layers; the incremental router
# updates it without printing a table
proc gcell_overflow {} {
  global signal_layers
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  lassign [lmap name [split $signal_layers -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] low high
  set overflow 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} continue
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          incr overflow $excess
        }
      }
    }
  }
  return $overflow
}

estimate_route_parasitics
set repair_report [open $report_dir/route_repair.txt w]
puts $repair_report [timing_line "global route"]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/route_setup_before.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/route_hold_before.txt
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 0 -max_passes 20
repair_hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
set repair_overflow [gcell_overflow]
if {$repair_overflow > 0} {
  error "route: global route overflow $repair_overflow after the repair"
}
estimate_route_parasitics
puts $repair_report [timing_line "round 1"]

# after the repair, legalisation moved cells by up to 38 um, and with the
# placement routed again one path had a 173 ps wire with a 517 ps slew
# (-121.1 ps at SS, top_route_7); further rounds of slews and setup on the
# new routes mend such wires before the detailed router starts. One round
# was not enough once 1,319 hold buffers crowded the spine's south end (92 %
# of a 10 um bin): it moved cells by up to 73 um and left three paths with a
# 250 ps wire each, -71.9 ps at SS (top_route_9). Rounds go on while the
# slow corner misses setup or a pin is over the slew limit, and each round
# gains (1 ps of setup, or fewer pins over the slew limit), four rounds in
# all at most; a round repairs hold as well when a corner misses it. The
# slews count since top_route_10 ended its rounds on setup alone and
# sign-off found 16 pins over the limit (signoff_top_6)
proc scene_slack {side} {
  return [tcl::mathfunc::min {*}[lmap scene {SS FF} {sta::worst_slack -$side -scene $scene}]]
}

# each round is saved, and the best one goes on to the detailed router: in
# make_signoff_269aa53 the last round took SS setup from -1.1 to -6.7 ps.
# Rounds are ranked by the pins over the slew limit, then by the sum of the
# setup and hold misses at both corners
proc round_miss {} {
  return [expr {min([scene_slack max], 0.0) + min([scene_slack min], 0.0)}]
}
proc save_round {round} {
  global build_dir report_dir best_round best_slews best_miss
  set slews [sta::max_slew_violation_count]
  set miss [round_miss]
  write_db $build_dir/rounds/round_$round.odb
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/route_setup_round_$round.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/route_hold_round_$round.txt
  if {$best_round == 0 || $slews < $best_slews || ($slews == $best_slews && $miss > $best_miss)} {
    set best_round $round
    set best_slews $slews
    set best_miss $miss
  }
}
file delete -force $build_dir/rounds
file mkdir $build_dir/rounds
set best_round 0
save_round 1

set round 1
set last_setup [sta::worst_slack -max -scene SS]
set last_slews [sta::max_slew_violation_count]
while {$round < 4 && ($last_setup < 0 || $last_slews > 0)} {
  incr round
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 0 -max_passes 20
  if {[scene_slack min] < 0} {
    repair_hold -hold_margin $route_hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_connect
  check_supply_pins
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_round_$round.rpt
  set repair_overflow [gcell_overflow]
  if {$repair_overflow > 0} {
    error "route: global route overflow $repair_overflow after round $round"
  }
  estimate_route_parasitics
  puts $repair_report [timing_line "round $round"]
  save_round $round
  set setup [sta::worst_slack -max -scene SS]
  set slews [sta::max_slew_violation_count]
  set gained [expr {($last_setup < 0 && $setup >= $last_setup + 1.0) || $slews < $last_slews}]
  set last_setup $setup
  set last_slews $slews
  if {!$gained} {
    break
  }
}
puts $repair_report "hold cells by master: [hold_cell_masters]"
puts $repair_report "cells added [expr {[llength [$block getInsts]] - $cells_before}], global route overflow $repair_overflow (database gcells)"
puts $repair_report [format "repair rounds %d, round %d kept: %d pins over the slew limit, setup and hold misses %.1f ps" \
  $round $best_round $best_slews $best_miss]
close $repair_report
file copy -force $report_dir/route_setup_round_$best_round.txt $report_dir/route_setup_after.txt
file copy -force $report_dir/route_hold_round_$best_round.txt $report_dir/route_hold_after.txt
puts [exec cat $report_dir/route_repair.txt]
set summary [open $report_dir/groute_summary.txt w]
puts $summary "global route overflow $overflow, after the repair $repair_overflow"
close $summary
file copy -force $build_dir/rounds/round_$best_round.odb $build_dir/6_groute.odb
