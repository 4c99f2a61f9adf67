set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_$vt_primary
set delay_buffer BUFx4_ASAP7_75t_$vt_primary

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer of the tree, centred on x y in the nearest row, fixed; the cells
# that it covers are legalised around it later
proc tree_buffer {name master_name x y} {
  global block db
  set master [$db findMaster $master_name]
  set row_found ""
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set row_found $row
    }
  }
  if {$row_found eq ""} {
    error "clock: no row under ($x, $y) for $name"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set origin [expr {[$box xMin] + round(($x - [$master getWidth] / 2 - [$box xMin]) / double($site)) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row_found getOrient]
  $inst setLocation $origin [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc tree_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# taps and the top's own sinks on the clock port
set clock_net [[$block findBTerm clk] getNet]
set taps {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend taps $iterm
  } else {
    lappend sinks $iterm
  }
}
if {[llength $taps] != 4} {
  error "clock: [llength $taps] slice taps on clk, four expected"
}

# taps pair up by height, one west and one east of the spine at each
set heights [dict create]
foreach tap $taps {
  lassign [centre_of [$tap getBBox]] x y
  dict lappend heights $y [list $x $tap]
}
if {[dict size $heights] != 2} {
  error "clock: the taps lie at [dict size $heights] heights, two expected"
}
lassign [lsort -integer [dict keys $heights]] south_y north_y
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set spine_x [lindex [centre_of [$clock_pin getBBox]] 0]
foreach y [list $south_y $north_y] {
  set pair [lsort -integer -index 0 [dict get $heights $y]]
  set west_reach [expr {$spine_x - [lindex $pair 0 0]}]
  set east_reach [expr {[lindex $pair 1 0] - $spine_x}]
  if {abs($west_reach - $east_reach) > 2 * [[$tech findLayer M6] getPitch]} {
    error "clock: taps at height $y lie [expr {$west_reach / double($dbu)}] and [expr {$east_reach / double($dbu)}] um from the spine's centre"
  }
}
set root_y [expr {($south_y + $north_y) / 2}]

# root at the die centre, one branch buffer at each tap height, and the head
# of the top's own tree beside the root
set root [tree_buffer clock_root $clock_buffer $spine_x $root_y]
set branch(south) [tree_buffer clock_branch_south $clock_buffer $spine_x $south_y]
set branch(north) [tree_buffer clock_branch_north $clock_buffer $spine_x $north_y]
set head_x [expr {$spine_x + [[$root getMaster] getWidth] + 2 * [[$root getMaster] getWidth]}]
set head [tree_buffer clock_top_head $clock_buffer $head_x $root_y]

# wiring of the tree: the port feeds the root alone
foreach iterm [concat $taps $sinks] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk [tree_net clock_trunk]
[$root findITerm Y] connect $trunk
foreach side {south north} {
  [$branch($side) findITerm A] connect $trunk
  set net [tree_net clock_tap_$side]
  [$branch($side) findITerm Y] connect $net
  set tap_y [expr {$side eq "south" ? $south_y : $north_y}]
  foreach entry [dict get $heights $tap_y] {
    [lindex $entry 1] connect $net
  }
}
[$head findITerm A] connect $trunk
set top_net [tree_net clock_top]
[$head findITerm Y] connect $top_net
foreach iterm $sinks {
  $iterm connect $top_net
}
global_connect
puts "clock: root at ([expr {$spine_x / double($dbu)}], [expr {$root_y / double($dbu)}]) um, branches at [expr {$south_y / double($dbu)}] and [expr {$north_y / double($dbu)}] um, [llength $sinks] top sinks"

# double spacing at the default width on the trunk and every tree net but
# those to the registers; M2 to M6 allow only rectangles, and double-width
# clock wires left rectangle-only violations that the slice's router could
# not clear (see the slice's clock script)
create_ndr -name clock_spacing -spacing {*2}

proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach net [list $clock_net $trunk [$block findNet clock_tap_south] [$block findNet clock_tap_north]] {
  assign_ndr -ndr clock_spacing -net [$net getName]
}

# legal placement around the fixed tree buffers
detailed_placement

# the top's register tree, clock gates and the pclk tree, below the H-tree;
# large buffers and wide clusters keep the return FIFO's gated tree shallow
set_wire_rc -clock -layer M5
set tree_nets [list clock_top [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer \
  -buf_list [list BUFx8_ASAP7_75t_$vt_primary $clock_buffer BUFx16f_ASAP7_75t_$vt_primary] \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none

# register leaves wider than the cluster diameter: the tree builder left
# eleven leaves of 30 flops over more than 50 um of sink half-perimeter, up to
# 109 um on the return FIFO's gated tree, whose far flops saw 91.4 ps of
# clock slew at TT against 60 ps (signoff_top_5). Each such leaf is split in
# two along its longer side, until no leaf is wider: a copy of the leaf's
# buffer, fed from the same net, drives the second half, and each buffer
# goes to the centre of its half
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc sinks_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  set master [$inst getMaster]
  set x [expr {round($x / double([llength $sinks]) - [$master getWidth] / 2.0)}]
  set y [expr {round($y / double([llength $sinks]) - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_wide_leaves {limit_um} {
  global block dbu
  set limit [expr {round($limit_um * $dbu)}]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [register_sinks $net]] > 1} {
      lappend queue $net
    }
  }
  set splits 0
  set widest 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks [register_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [sinks_box $sinks] x0 y0 x1 y1
    set width [expr {$x1 - $x0 + $y1 - $y0}]
    set widest [expr {max($widest, $width)}]
    if {$width <= $limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock: the wide register leaf [$net getName] has no tree buffer to copy"
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set ordered [lsort -integer -index $axis [lmap iterm $sinks {linsert [lrange [$iterm getAvgXY] 1 2] 0 $iterm}]]
    set half [expr {[llength $ordered] / 2}]
    set first [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
    incr splits
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$splits]
    set copy_net [odb::dbNet_create $block clock_split_net_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $driver $first
    place_at_centre $copy $second
    lappend queue $net $copy_net
  }
  puts [format "clock: %d register leaves split, widest leaf before %.1f um of sink half-perimeter, limit %.1f um" \
    $splits [expr {$widest / double($dbu)}] $limit_um]
  return $splits
}
split_wide_leaves $sink_cluster_diameter

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL" && ![$net isSpecial] && ![register_leaf $net]} {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a pin, midway between early and late as the port budgets
# take it
proc arrival_at {pin_name corner} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk $corner]} {
    error "clock: no clk arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

proc tap_arrivals {corner} {
  global taps
  set arrivals {}
  foreach tap $taps {
    lappend arrivals [arrival_at [[$tap getInst] getName]/[[$tap getMTerm] getName] $corner]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# latencies of the top's own registers at a corner, the slices left out
proc register_latencies {corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [lsort -real $times]
}

# slice latency from its timing view, at the slew of the slices' clock ports
source flow/rdu_top/slice_view.tcl

# entry of a register's subtree below the head: the clock pin of its clock
# gate, or the input of the topmost tree buffer under the head's net, delay
# buffers passed over
proc subtree_entry {iterm} {
  global top_net
  set entry ""
  set net [$iterm getNet]
  while {$net ne $top_net} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    if {![string match clock_delay_* [$inst getName]]} {
      set entry [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $entry
}

# mean SS latency of the registers behind each subtree entry
proc subtree_means {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups [dict create]
  dict for {pin corners} [dict get $all clk] {
    set entry [subtree_entry [sta::sta_to_db_pin $pin]]
    if {$entry eq ""} {
      error "clock: [get_full_name $pin] is not below the head of the top's tree"
    }
    dict lappend groups "[[$entry getInst] getName]/[[$entry getMTerm] getName]" [sta::time_sta_ui [dict get $corners SS]]
  }
  set means [dict create]
  dict for {entry values} $groups {
    dict set means $entry [list [mean $values] [llength $values]]
  }
  return $means
}

proc delay_entry {entry count} {
  global delay_buffer added dbu
  set inst [[ord::get_db_block] findInst [lindex [split $entry /] 0]]
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $entry] -location [list $x $y] \
      -buffer_name clock_delay_[incr added] -net_name clock_delay_net_$added
  }
}

# subtrees that come early are delayed to the latest, the return FIFO's gated
# tree; one buffer first measures each subtree's step
set top_net [$block findNet clock_top]
set added 0
set means [subtree_means]
set latest [tcl::mathfunc::max {*}[lmap item [dict values $means] {lindex $item 0}]]
set early {}
dict for {entry item} $means {
  if {$latest - [lindex $item 0] > 5.0} {
    lappend early $entry
    delay_entry $entry 1
  }
}
estimate_parasitics -placement
set stepped [subtree_means]
set report_lines {}
foreach entry $early {
  set before [lindex [dict get $means $entry] 0]
  set after [lindex [dict get $stepped $entry] 0]
  set step [expr {max(1.0, $after - $before)}]
  set needed [expr {int(round(($latest - $after) / $step))}]
  if {$needed > 0} {
    delay_entry $entry $needed
  }
  lappend report_lines [format "subtree %s: %d registers, %.1f ps, %d delay buffers" $entry \
    [lindex [dict get $means $entry] 1] $before [expr {$needed + 1}]]
}
estimate_parasitics -placement
set subtree_delays $added
foreach net [$block getNets] {
  if {[string match clock_delay_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# the top's registers meet the slices' registers: root to tap plus the slice's
# own mean latency
set slice_mean [lindex [slice_view_latency SS] 0]
set target [expr {[mean [tap_arrivals SS]] + $slice_mean}]
set start_latency [mean [register_latencies SS]]

# the top's registers come late when their tree is deeper than the slice's, so
# identical delay chains go ahead of both branches; when they come early, the
# chain goes ahead of the head of their own tree
proc add_delay {load_pin x y} {
  global delay_buffer dbu added
  set inst [lindex [split $load_pin /] 0]
  set feed [[[[ord::get_db_block] findInst $inst] findITerm A] getNet]
  insert_buffer -buffer_cell $delay_buffer -net [$feed getName] -load_pins [list $load_pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_[incr added] -net_name clock_delay_net_$added
}

set buffer_width [[$db findMaster $delay_buffer] getWidth]
set max_delay_buffers [expr {$subtree_delays + 40}]
set top_latency $start_latency
set taps_mean [mean [tap_arrivals SS]]
if {$start_latency > $target} {
  set side branches
} else {
  set side head
}

set row_step [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc delay_step {side} {
  global spine_x root_y head_x buffer_width row_step
  if {$side eq "branches"} {
    add_delay clock_branch_south/A [expr {$spine_x - 3 * $buffer_width}] [expr {$root_y - $row_step}]
    add_delay clock_branch_north/A [expr {$spine_x - 3 * $buffer_width}] [expr {$root_y + $row_step}]
  } else {
    add_delay clock_top_head/A $head_x $root_y
  }
  estimate_parasitics -placement
}

proc gap {side} {
  global target slice_mean
  set latency [mean [register_latencies SS]]
  set target [expr {[mean [tap_arrivals SS]] + $slice_mean}]
  return [expr {$side eq "branches" ? $latency - $target : $target - $latency}]
}

set before [gap $side]
set short 0
if {$before > 0} {
  delay_step $side
  set after [gap $side]
  set step [expr {max(1.0, $before - $after)}]
  set needed [expr {int(round($after / $step))}]
  if {$added + $needed * ($side eq "branches" ? 2 : 1) > $max_delay_buffers} {
    set short 1
  } else {
    for {set k 0} {$k < $needed} {incr k} {
      delay_step $side
    }
  }
}
foreach net [$block getNets] {
  if {[string match clock_delay_net_* [$net getName]]} {
    $net setSigType CLOCK
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}
detailed_placement
estimate_parasitics -placement

# tap spread, the top's own latencies against the target, and the window of
# register latencies through the hierarchy at each corner
set report [open $report_dir/clock_tree.txt w]
puts $report "subtrees of the top, SS latency before balancing (ps), latest [format %.1f $latest]"
foreach line $report_lines {
  puts $report "  $line"
}
puts $report [format "delay buffers %d in the subtrees, %d ahead of the %s" $subtree_delays [expr {$added - $subtree_delays}] $side]
foreach corner {SS FF} {
  set arrivals [tap_arrivals $corner]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lassign [slice_view_latency $corner] slice_mean_here slice_min slice_max
  set goal [expr {[mean $arrivals] + $slice_mean_here}]
  set latencies [register_latencies $corner]
  set slice_low [expr {[tcl::mathfunc::min {*}$arrivals] + $slice_min}]
  set slice_high [expr {[tcl::mathfunc::max {*}$arrivals] + $slice_max}]
  set low [expr {min([lindex $latencies 0], $slice_low)}]
  set high [expr {max([lindex $latencies end], $slice_high)}]
  puts $report [format "%s: tap arrivals %s ps, spread %.1f ps" $corner [join [lmap value $arrivals {format %.1f $value}] " "] $spread]
  puts $report [format "%s: slice latency at a tap slew of %.1f ps: mean %.1f, earliest %.1f, latest %.1f ps; target for the top's registers %.1f ps" \
    $corner $::slice_view_slew($corner) $slice_mean_here $slice_min $slice_max $goal]
  puts $report [format "%s: top registers %d, latency earliest %.1f, mean %.1f, latest %.1f ps" \
    $corner [llength $latencies] [lindex $latencies 0] [mean $latencies] [lindex $latencies end]]
  puts $report [format "%s: through the hierarchy, registers from %.1f to %.1f ps, insertion %.1f ps, window %.1f ps" \
    $corner $low $high $high [expr {$high - $low}]]
}
puts $report [format "SS before delay: top registers' mean %.1f ps against %.1f ps" $start_latency [expr {$taps_mean + $slice_mean}]]
close $report
foreach corner {SS FF} {
  tee -append -file $report_dir/clock_tree.txt [list report_clock_skew -setup -scenes $corner]
}
puts [exec cat $report_dir/clock_tree.txt]
if {$short} {
  error "clock: more than $max_delay_buffers delay buffers would be needed to reach the target"
}
