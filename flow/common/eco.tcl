# ECO on the routed database by threshold-voltage swaps: every cell on a path
# that misses setup at SS by more than the margin moves to the next faster
# flavour of the same cell (R to L to SL). The flavours share one footprint and
# pin layout, so the routing stays as it is. Hold at SS and FF is checked after
# each round and a swap that breaks it is taken back.
#
# repair_timing was tried first on the routed database: it started the global
# router's incremental mode by itself and crashed in a cell swap (signal 11 in
# grt::GlobalRouter::addDirtyNet), and after an explicit incremental global
# route it stopped with RSZ-0074, since a routed database keeps no global routes.
#
# Reads 6_route.odb and 6_route.spef, writes 6_eco.odb; the final stage fills
# and streams it.
source flow/common/load.tcl
source flow/common/eco_reroute.tcl
foreach lib $libs(FF) {
  read_liberty $lib
}

# the top reads its slices' timing views with the cells of each corner
set extra(SS) {}
set extra(FF) {}
if {[info exists slice_lib]} {
  foreach scene {SS FF} {
    read_liberty $slice_lib($scene)
    set extra($scene) [list $slice_lib($scene)]
  }
}
set mode [sta::cmd_mode_name]
define_scene SS -mode $mode -liberty [concat $libs(SS) [list $sram_lib] $extra(SS)]
define_scene FF -mode $mode -liberty [concat $libs(FF) [list $sram_lib] $extra(FF)]

read_db $build_dir/6_route.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Release 1.1's ECO reads the parasitics first, so that the port budgets'
# reference register is picked on real clock arrivals; release 1.0's read the
# constraints first, took a register 15.8 ps late at FF and read every input's
# hold 15.8 ps high (eco_ref_1 to 3). Release 1.0 keeps its order, so that it
# rebuilds as signed off.
set parasitics_first [expr {[info exists ::env(ECO_PARASITICS_FIRST)] && $::env(ECO_PARASITICS_FIRST)}]
if {!$parasitics_first} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# parasitics extracted from the routed database in a session of its own
# (extract.tcl), since extraction here would drop the router's patches from the
# database that this stage writes
foreach scene {SS FF} {
  read_spef -corner $scene $build_dir/6_route.spef
}
if {$parasitics_first} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# setup margin of the threshold swaps; release 1.1 raises it to cover the
# difference between this stage's view and sign-off's on the output paths
# release 1.0.1 gives the top 5 ps, so that the hold buffers' loads on routed
# nets, which this stage reads without parasitics, leave setup met
set eco_setup_margin [expr {$block_name eq "rdu_top" ? 5.0 : 2.0}]
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
set eco_hold_margin 0.0
set max_rounds 40
set paths_per_round 200

proc timing_line {label} {
  set line ""
  foreach scene {SS FF} {
    append line [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps; " $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return $line
}

set report [open $report_dir/eco_summary.txt w]
puts $report [timing_line before]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup_before.txt

proc faster {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# cells of the data paths only: the clock tree and the clock gates stay
proc data_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [string match TAPCELL* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set swaps 0
set setup_last [sta::worst_slack -max -scene SS]
set taken_back 0
# hold is judged at each corner against its own floor: on the top, swaps
# that kept FF hold above its floor took SS hold from +0.6 to -5.5 ps
proc hold_broken {} {
  global hold_floor
  foreach scene {SS FF} {
    if {[sta::worst_slack -min -scene $scene] < [dict get $hold_floor $scene]} {
      return 1
    }
  }
  return 0
}
# endpoints below their corner's hold floor, each by its worst path
proc hold_paths_below_floor {} {
  global hold_floor
  set ends {}
  foreach scene {SS FF} {
    set floor [dict get $hold_floor $scene]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $floor] {
      if {[sta::time_sta_ui [$path_end slack]] < $floor} {
        lappend ends $path_end
      }
    }
  }
  return $ends
}
set kept_back [dict create]
set hold_floor [dict create]
foreach scene {SS FF} {
  dict set hold_floor $scene [expr {min([sta::worst_slack -min -scene $scene], $eco_hold_margin)}]
}
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {[sta::worst_slack -max -scene SS] >= $eco_setup_margin} {
    break
  }
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths_per_round -endpoint_path_count 1 \
      -slack_max $eco_setup_margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {![data_cell $inst] || [dict exists $kept_back [$inst getName]]} continue
      set next [faster [[$inst getMaster] getName]]
      if {$next ne "" && [$db findMaster $next] ne "NULL"} {
        dict set candidates [$inst getName] [list $inst [[$inst getMaster] getName] $next]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name entry} $candidates {
    lassign $entry inst old new
    $inst swapMaster [$db findMaster $new]
    incr swaps
  }
  # a round that costs hold below its floor first takes back its swaps on the
  # paths that now miss hold, and those cells are not swapped again. On
  # release 1.0.1's top the first round took FF hold below 0 ps at beat_data,
  # whose mux cells lie on the select's setup path and on the storage's hold
  # path alike; taken back in path order, the worst path's own swaps went
  # first and the stage stopped at -51.0 ps.
  for {set pass 1} {$pass <= 20 && [hold_broken]} {incr pass} {
    set found 0
    foreach path_end [hold_paths_below_floor] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $candidates $name] && ![dict exists $kept_back $name]} {
          lassign [dict get $candidates $name] inst old new
          $inst swapMaster [$db findMaster $old]
          dict set kept_back $name 1
          incr swaps -1
          incr taken_back
          incr found
        }
      }
    }
    if {$found == 0} break
  }
  # then, if hold is still below its floor, cell by cell in path order
  if {[hold_broken]} {
    dict for {name entry} $candidates {
      if {[dict exists $kept_back $name]} continue
      lassign $entry inst old new
      $inst swapMaster [$db findMaster $old]
      incr swaps -1
      incr taken_back
      if {![hold_broken]} {
        break
      }
    }
  }
  puts [format "eco: round %d, %d cells swapped, setup %.1f ps at SS, hold %.1f ps at FF" $round \
    [dict size $candidates] [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
  # a round that leaves the worst setup slack where it was ends the stage: on
  # the top the worst path (-94.3 ps, a fanout tree and 68 ps of clock skew)
  # did not move, while each round of 640 swaps took a minute and a half
  set setup_now [sta::worst_slack -max -scene SS]
  if {$setup_now < $setup_last + 0.1} {
    puts "eco: the worst setup slack did not improve in round $round, stopping"
    incr round
    break
  }
  set setup_last $setup_now
}

puts $report [timing_line "after swaps"]
puts $report "threshold swaps $swaps, taken back $taken_back, rounds [expr {$round - 1}]"

# hold: a buffer ahead of each endpoint that misses hold at SS or FF, where
# the endpoint's setup slack at SS leaves room for it, in rounds until hold
# is met; then the new cells are placed with every other cell locked, and the
# nets that they cut are routed in a session of their own (eco_route.tcl).
# The routed top missed hold by 10.1 ps at FF on the gradient inputs
# (signoff_top_3) while the stages before held it on estimated parasitics.
# The buffers are named hold_eco_<N>, so that the hold-buffer share counts
# them.
set eco_hold_buffer BUFx2_ASAP7_75t_R
# hold target of the buffers. The top's is 5 ps: its ECO read +1.1 ps at FF
# through the slices' views on the gradient inputs, which flat timing of
# both levels read at -1.2 ps (trial_46a4589). A trial of the stage (make
# eco-hold-trial) raises the target so that a routed database that meets
# hold takes buffers too
set eco_hold_target [expr {$block_name eq "rdu_top" ? 5.0 : 0.0}]
if {[info exists ::env(ECO_HOLD_TARGET)] && $::env(ECO_HOLD_TARGET) ne ""} {
  set eco_hold_target $::env(ECO_HOLD_TARGET)
}
set eco_hold_setup_room 30.0
set eco_hold_rounds 3
set eco_hold_limit 2000

# hold target of the endpoints whose worst hold path a slice launches. The
# slices' timing views read those paths above flat timing of both levels: on
# release 1.0.1's top the stations' return_data[49], slice_idle and overflow
# read +6.5, +8.0 and +8.4 ps at FF here and -1.8, -0.7 and -0.2 ps flat,
# 8.3 to 8.7 ps apart, so the top gives them 12 ps
set eco_block_hold_target [expr {$block_name eq "rdu_top" ? 12.0 : $eco_hold_target}]
if {[info exists ::env(ECO_BLOCK_HOLD_TARGET)] && $::env(ECO_BLOCK_HOLD_TARGET) ne ""} {
  set eco_block_hold_target $::env(ECO_BLOCK_HOLD_TARGET)
}
set eco_block_hold_target [expr {max($eco_block_hold_target, $eco_hold_target)}]
set block_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_insts [$inst getName] 1
  }
}

# a path that leaves a hardened block: a pin of a block instance ahead of its
# endpoint
proc from_block {path_end} {
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 0 end-1] {
    set name [get_full_name $pin]
    set slash [string first / $name]
    if {$slash > 0 && [dict exists $::block_insts [string range $name 0 [expr {$slash - 1}]]]} {
      return 1
    }
  }
  return 0
}

proc hold_misses {} {
  set ends [dict create]
  foreach scene {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count $::eco_hold_limit \
        -endpoint_path_count 1 -slack_max $::eco_block_hold_target] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$slack < $::eco_hold_target || ($slack < $::eco_block_hold_target && [from_block $path_end])} {
        dict set ends [get_full_name [$path_end pin]] 1
      }
    }
  }
  return [dict keys $ends]
}

proc setup_at {pin_name} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -scenes SS -to [get_pins $pin_name] -group_path_count 1] {
    set worst [sta::time_sta_ui [$path_end slack]]
  }
  return $worst
}

set hold_added {}
set hold_skipped [dict create]
set cut_nets [dict create]
if {[llength [hold_misses]] > 0} {
  # the placer's grid exists only after a detailed placement, which moves
  # nothing while every cell is locked
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  set dbu [$block getDbUnitsPerMicron]
  for {set hold_round 1} {$hold_round <= $eco_hold_rounds} {incr hold_round} {
    set misses [hold_misses]
    if {[llength $misses] == 0} break
    if {[llength $misses] >= $eco_hold_limit} {
      error "eco: $eco_hold_limit or more endpoints miss hold, more than this stage mends"
    }
    set inserted 0
    foreach pin_name $misses {
      # an output port's hold is the budget's, not a cell's
      if {[llength [get_pins -quiet $pin_name]] == 0} {
        dict set hold_skipped $pin_name "output port"
        continue
      }
      set room [setup_at $pin_name]
      if {$room ne "" && $room < $eco_hold_setup_room} {
        dict set hold_skipped $pin_name [format "setup slack %.1f ps at SS" $room]
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      set net [$iterm getNet]
      set box [[$iterm getInst] getBBox]
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin_name] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name hold_eco_[incr inserted] -net_name hold_eco_net_$inserted
      set new_net [$iterm getNet]
      if {$new_net eq $net} {
        error "eco: no buffer went in ahead of $pin_name"
      }
      foreach term [$new_net getITerms] {
        if {[$term isOutputSignal]} {
          lappend hold_added [$term getInst]
        }
      }
      dict set cut_nets [$net getName] $net
      dict set cut_nets [$new_net getName] $new_net
    }
    puts [format "eco: hold round %d, %d endpoints, %d buffers" $hold_round [llength $misses] $inserted]
    if {$inserted == 0} break
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set rerouted [eco_reroute cut_nets $hold_added $report]
  dict with rerouted {}
  set eco_violations $violations
  puts $report "hold buffers [llength $hold_added], endpoints left [dict size $hold_skipped], router violations $eco_violations"
  puts $report "nets routed [dict size $cut_nets] ([llength $released] held nets released, [llength $moved] buffer moves), router sessions $route_seconds s"
  dict for {pin_name reason} $hold_skipped {
    puts $report "  left: $pin_name, $reason"
  }
  # the new nets have no parasitics in this report; sign-off extracts them
  puts $report [timing_line "after hold buffers (new nets without parasitics)"]
} else {
  puts $report "hold buffers 0"
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup_after.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold_after.txt
puts [exec cat $report_dir/eco_summary.txt]

write_db $build_dir/6_eco.odb
