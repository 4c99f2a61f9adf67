# Release 1.1's functional patch on release 1.0's final top: the new cells go
# into free sites beside the logic that they join, with every start cell
# locked, the new registers hang on existing leaf buffers of their clock and
# join a scan chain of that clock, and the new and changed nets are routed
# alone with every other net held. Writes 6_route.odb for the extraction and
# the repair of the ECO stage.
source flow/common/load.tcl
source flow/common/eco_reroute.tcl
package require json

set db [ord::get_db]
read_db $::env(FLOW_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/logs
set report [open $report_dir/patch_summary.txt w]

proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "patch: net $name is not in the database"
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "patch: instance $name is not in the database"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# fill gives way: it leaves the whole die here, and the final stage fills the
# gaps again around the new cells
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
remove_fillers
puts $report "fill cells removed: $fill_count"

# the patch: new nets, new cells, and the data pins that move to new logic
set patch_file [open $::env(FLOW_PATCH) r]
set patch [json::json2dict [read $patch_file]]
close $patch_file

# setup slack at SS, from placement parasitics before the patch, at the
# driver of each start net that the patch loads: a start net whose paths are
# near critical gets its new loads through a buffer beside its driver (see
# isolation below)
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start_slack [dict create]
proc note_start_net {ref} {
  global start_slack block
  if {![dict exists $ref net] || [dict exists $start_slack [dict get $ref net]]} return
  set net [find_net [dict get $ref net]]
  set slack ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "patch: no timing pin for the driver of [$net getName]"
      }
      set slack [get_property $pin slack_max]
    }
  }
  foreach bterm [$net getBTerms] {
    set slack [get_property [get_ports -quiet [$bterm getName]] slack_max]
  }
  if {$slack eq ""} {
    error "patch: start net [$net getName] has no driver"
  }
  dict set start_slack [dict get $ref net] $slack
}
foreach cell [dict get $patch cells] {
  dict for {pin ref} [dict get $cell pins] {
    note_start_net $ref
  }
}
foreach change [dict get $patch reconnect] {
  note_start_net [dict get $change net]
}

set touched [dict create]
set new_nets [dict create]
foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  dict set touched $name $net
}

set ties 0
set new_insts {}
proc ref_net {ref} {
  global block new_nets touched ties db new_insts
  if {[dict exists $ref new]} {
    return [dict get $new_nets [dict get $ref new]]
  }
  if {[dict exists $ref net]} {
    set net [find_net [dict get $ref net]]
    dict set touched [$net getName] $net
    return $net
  }
  # a constant gets a tie cell of its own
  set master [expr {[dict get $ref const] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr ties]]
  set net [odb::dbNet_create $block eco_tie_net_$ties]
  [$tie findITerm [expr {[dict get $ref const] ? "H" : "L"}]] connect $net
  dict set touched [$net getName] $net
  lappend new_insts $tie
  return $net
}

set registers [dict create]
foreach cell [dict get $patch cells] {
  # the database keeps bus brackets escaped, as the netlist reader leaves them
  set name [string map {[ \\[ ] \\]} [dict get $cell name]]
  if {[$block findInst $name] ne "NULL"} {
    error "patch: instance $name exists already"
  }
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "patch: no master [dict get $cell master] for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [dict get $cell master] has no pin $pin"
    }
    $iterm connect [ref_net $ref]
  }
  lappend new_insts $inst
  if {[dict get $cell kind] eq "register"} {
    dict lappend registers [dict get $cell clock] $inst
  }
}
set reconnected 0
foreach change [dict get $patch reconnect] {
  set iterm [[find_inst [dict get $change inst]] findITerm [dict get $change pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [ref_net [dict get $change net]]
  incr reconnected
}
puts $report "patch: [llength $new_insts] cells, [dict size $new_nets] nets, $reconnected pins moved"

set new_cell_padding 2

# placement: each new cell starts at the mean of the pins that it joins,
# cells that join only new cells settling over a few passes, and the
# legaliser then takes it to the nearest free sites with every start cell
# locked. A new register counts only the pins of its data input's net: with
# its output's loads counted too, input_outside_field[6] sat 213 um south of
# the link pins that its logic starts from, and setup at SS read -432.9 ps
# on that logic, whose inputs arrive 400 ps into the cycle; from the
# register, the wire to its loads has a whole cycle
set targets [dict create]
set is_new [dict create]
set is_register [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
dict for {clock insts} $registers {
  foreach inst $insts {
    dict set is_register [$inst getName] 1
  }
}
set pull_slack 300.0
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $is_register [$inst getName]] && [[$iterm getMTerm] getName] ne "D"} continue
      # each pin of a net of p pins weighs 1/(p-1), so that every net pulls
      # as one: a control net with many loads (idle, the load enables)
      # would otherwise drag the data logic towards the status registers at
      # the far end of the spine
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins < 2} continue
      # a start net with a wide setup margin does not pull: its wire to the
      # new loads is isolated and buffered, while the new logic sits by the
      # start nets that are short of time. The status crossing's control
      # nets at the south end (idle, the pending event bits) had stretched
      # the fields' logic over 220 um of the spine (eco_place_5 and 6)
      if {[dict exists $start_slack [$net getName]] && [dict get $start_slack [$net getName]] > $pull_slack} continue
      set weight [expr {1.0 / ($pins - 1)}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $is_new $other_name]} {
          if {![dict exists $targets $other_name]} continue
          lassign [dict get $targets $other_name] x y
        } else {
          lassign [center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set sum_w [expr {$sum_w + $weight}]
        }
      }
    }
    if {$sum_w > 0} {
      dict set targets [$inst getName] [list [expr {round($sum_x / $sum_w)}] [expr {round($sum_y / $sum_w)}]]
    }
  }
}
# a cell that joins only start nets with a wide margin takes their mean
foreach inst $new_insts {
  if {[dict exists $targets [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [dict exists $is_new [[$other getInst] getName]]} continue
      lassign [center [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    error "patch: [$inst getName] joins no placed pin"
  }
  $inst setLocation {*}[dict get $targets [$inst getName]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# two free sites on either side of each new cell keep its pins reachable
# between the held wires of its neighbours: abutted, the new cells of the
# first trial left 1,738 router violations after three passes, most of them
# shorts and end-of-line spacing on M2 and M3 beside new pins
set padded {}
foreach inst $new_insts {
  lappend padded {*}[get_cells -quiet [$inst getName]]
}
set_placement_padding -instances $padded -left $new_cell_padding -right $new_cell_padding

# no new cell under a pair of M5 supply straps: the via stacks from the M2
# rails to the straps hold the M3 and M4 tracks there on every row, and the
# corrected patch's route (eco_route_6) ended with 9 of its 15 violations on
# M3 against them, where new cells sat under the pair at the spine's west
# edge; the legaliser keeps the new cells two sites clear of each strap
set strap_clear [expr {$new_cell_padding * [[lindex [$block getRows] 0] getSpacing]}]
set strap_blockages {}
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
      set span [list [expr {[$box xMin] - $strap_clear}] [$box yMin] [expr {[$box xMax] + $strap_clear}] [$box yMax]]
      lappend strap_spans $span
      lappend strap_blockages [odb::dbBlockage_create $block {*}$span]
    }
  }
}
detailed_placement
set ::eco_keep_out $strap_spans
foreach blockage $strap_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set largest 0.0
set total 0.0
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set largest [expr {max($largest, $moved)}]
  set total [expr {$total + $moved}]
}
puts $report [format "placement: %d new cells, %.2f um from the mean of their pins on average, %.2f um at most" \
  [llength $new_insts] [expr {$total / [llength $new_insts]}] $largest]
set under_straps 0
foreach inst $new_insts {
  set cell [$inst getBBox]
  foreach blockage $strap_spans {
    lassign $blockage x0 y0 x1 y1
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr under_straps
      break
    }
  }
}
puts $report [format "placement: %d M5 strap spans kept clear, %d new cells within %.3f um of a strap" \
  [llength $strap_spans] $under_straps [expr {$strap_clear / double($dbu)}]]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list $x $y]
}

# isolation: a start net whose new loads lie far from every start pin of it
# would drive their wire from its start driver, which was sized for its start
# loads alone, on start paths with 3.1 ps of setup slack at SS in release
# 1.0. Such a net drives its new loads through a new buffer placed at its
# start pin nearest to them, so that its start driver sees one more pin and a
# short stub; new loads near a start pin are left on the net
set iso_distance [expr {10 * $dbu}]
set iso_slack 50.0
set iso_critical 0
set iso_master [$db findMaster BUFx4_ASAP7_75t_R]
set iso_insts {}
set iso_stubs {}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[dict exists $new_nets $name] || [$net getSigType] ne "SIGNAL"} continue
  set start_pins {}
  set new_loads {}
  set new_driver 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [[$iterm getInst] getName]]} {
      if {[$iterm isOutputSignal]} {
        set new_driver 1
      }
      lappend new_loads $iterm
    } else {
      lappend start_pins [pin_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend start_pins [list $x $y]
    }
  }
  if {$new_driver || [llength $new_loads] == 0 || [llength $start_pins] == 0} continue
  set far 0
  set xs {}
  set ys {}
  foreach iterm $new_loads {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    set nearest {}
    foreach pin $start_pins {
      lassign $pin px py
      lappend nearest [expr {abs($px - $x) + abs($py - $y)}]
    }
    if {[tcl::mathfunc::min {*}$nearest] > $iso_distance} {
      set far 1
    }
  }
  set critical [expr {[dict exists $start_slack $name] && [dict get $start_slack $name] < $iso_slack}]
  if {!$far && !$critical} continue
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach pin $start_pins {
    lassign $pin px py
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$critical} {
    # beside the driver, so that the near-critical start paths see one
    # buffer's pin and a short stub in place of the new loads and their wires
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_xy $iterm] px py
        set best [list [expr {abs($px - $cx) + abs($py - $cy)}] $px $py]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found px py
      if {$found} {
        set best [list [expr {abs($px - $cx) + abs($py - $cy)}] $px $py]
      }
    }
    incr iso_critical
  }
  set index [llength $iso_insts]
  set buffer [odb::dbInst_create $block $iso_master eco_iso_$index]
  set iso_net [odb::dbNet_create $block eco_iso_net_$index]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $iso_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $iso_net
  $buffer setLocation [lindex $best 1] [lindex $best 2]
  $buffer setPlacementStatus PLACED
  dict set touched [$iso_net getName] $iso_net
  dict set is_new [$buffer getName] 1
  lappend new_insts $buffer
  lappend iso_insts $buffer
  lappend iso_stubs [expr {[lindex $best 0] / double($dbu)}]
}
if {[llength $iso_insts] > 0} {
  set iso_names [dict create]
  foreach inst $iso_insts {
    dict set iso_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $iso_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach inst $iso_insts {
    lappend padded {*}[get_cells -quiet [$inst getName]]
  }
  set_placement_padding -instances $padded -left $new_cell_padding -right $new_cell_padding
  set strap_blockages {}
  foreach span $strap_spans {
    lappend strap_blockages [odb::dbBlockage_create $block {*}$span]
  }
  detailed_placement
  foreach blockage $strap_blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
puts $report [format "isolation: %d start nets drive their new loads through a new %s (%d with setup slack under %.0f ps at their driver, placed beside it; the others with a new load over %.1f um from every start pin), placed up to %.1f um from the centroid of its new loads" \
  [llength $iso_insts] [$iso_master getName] $iso_critical $iso_slack [expr {$iso_distance / double($dbu)}] \
  [expr {[llength $iso_stubs] > 0 ? [tcl::mathfunc::max {*}$iso_stubs] : 0.0}]]

# clock: each new register joins the nearest leaf buffer of its own clock, a
# buffer that drives register clock pins and reaches the port through
# buffers alone, so that no new register sits behind a clock gate
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves [dict create]
set leaf_arrival [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend sinks [$term getInst]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set port [clock_port $net]
  if {$port eq ""} continue
  set xs [lmap sink $sinks {lindex [center $sink] 0}]
  set ys [lmap sink $sinks {lindex [center $sink] 1}]
  dict lappend leaves $port [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $sinks]]
  # the leaf's clock arrival at SS, at its first sink, before any new sink
  dict set leaf_arrival [$net getName] [get_property [get_pins "[[lindex $sinks 0] getName]/CLK"] arrival_max_rise]
}

# at most this many new sinks on one leaf, to keep its slew and arrival
set leaf_added_limit 4
set leaf_added [dict create]
set leaf_used [dict create]
set leaf_by_cone [dict create]
# the leaves that a new register may take by arrival lie this near it, so
# that no leaf net stretches across the spine to a new sink (clock slews of
# 331 ps and more at the snapshot registers, eco_place_6)
set leaf_cone_reach [expr {40 * $dbu}]
dict for {clock members} $registers {
  if {![dict exists $leaves $clock]} {
    error "patch: no leaf buffer of $clock"
  }
  set leaf_names [dict create]
  foreach leaf [dict get $leaves $clock] {
    dict set leaf_names [[lindex $leaf 0] getName] 1
  }
  foreach inst $members {
    lassign [center $inst] x y
    set best ""
    # of the leaves near the register, the one whose arrival is nearest the
    # latest launch among the start registers of its data input, so that the
    # new path's launch and capture arrive together: on the nearest leaf, the
    # snapshot registers captured 80 to 106 ps before their link-stage
    # launch (eco_place_5 and 7)
    set cone_flops {}
    set seen [dict create]
    set frontier [list [[$inst findITerm D] getNet]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        if {[dict exists $is_new [$driver getName]]} {
          if {[dict exists $is_register [$driver getName]]} continue
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend frontier [$input getNet]
            }
          }
        } elseif {[$driver findITerm CLK] ne "NULL" && [[$driver findITerm CLK] getNet] ne "NULL" && \
            [clock_port [[$driver findITerm CLK] getNet]] eq $clock} {
          lappend cone_flops [get_property [get_pins "[$driver getName]/CLK"] arrival_max_rise]
        }
      }
    }
    if {[llength $cone_flops] > 0} {
      set launch [tcl::mathfunc::max {*}$cone_flops]
      foreach leaf [dict get $leaves $clock] {
        lassign $leaf net leaf_x leaf_y count
        set name [$net getName]
        if {[dict exists $leaf_added $name] && [dict get $leaf_added $name] >= $leaf_added_limit} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $leaf_cone_reach} continue
        set gap [expr {abs([dict get $leaf_arrival $name] - $launch)}]
        if {$best eq "" || $gap < [lindex $best 2]} {
          set best [list $net $distance $gap]
        }
      }
      if {$best ne ""} {
        dict incr leaf_by_cone $clock
      }
    }
    if {$best ne ""} {
      lassign $best net distance
      [$inst findITerm CLK] connect $net
      dict incr leaf_added [$net getName]
      dict set leaf_used $clock [$net getName] 1
      dict set touched [$net getName] $net
      continue
    }
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net leaf_x leaf_y count
      set name [$net getName]
      if {[dict exists $leaf_added $name] && [dict get $leaf_added $name] >= $leaf_added_limit} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    lassign $best net distance
    [$inst findITerm CLK] connect $net
    dict incr leaf_added [$net getName]
    dict set leaf_used $clock [$net getName] 1
    dict set touched [$net getName] $net
  }
  puts $report [format "clock %s: %d registers on %d leaf buffers, %d on a leaf chosen by the arrival of their launching registers" \
    $clock [llength $members] [dict size [dict get $leaf_used $clock]] \
    [expr {[dict exists $leaf_by_cone $clock] ? [dict get $leaf_by_cone $clock] : 0}]]
}
dict for {name count} $leaf_added {
  puts $report "  leaf $name: $count new sinks"
}

# electrical repair of the new nets alone: the start cells and nets are
# marked do-not-touch, so that the repair buffers and resizes only what the
# patch added, with wires estimated from placement and the limits of the slow
# corner's libraries; wires longer than the limit below are split too. The
# marks are taken off again, and the repair's cells are legalised with every
# other cell locked
set repair_wire_length 60
set repair_setup_margin 20.0
set repair_timing_passes 50
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $is_new [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[dict exists $new_nets [$net getName]] || [string match eco_iso_net_* [$net getName]] || \
      [string match eco_tie_net_* [$net getName]]} continue
  dict set start_nets [$net getName] 1
  $net setDoNotTouch 1
}
set_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design -max_wire_length $repair_wire_length
# setup repair of the new logic at placement, on the same terms: the patched
# synthesis maps the field's logic with R and x1 cells, and the first layouts
# read -133 to -146 ps at SS into the snapshot registers on them
# (eco_place_7 and 8)
set repair_timing_start [clock seconds]
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_passes $repair_timing_passes
set repair_timing_seconds [expr {[clock seconds] - $repair_timing_start}]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {![dict exists $start_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] $net
  }
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set is_new [$inst getName] 1
    lappend new_insts $inst
    lappend repair_insts $inst
  }
}
if {[llength $repair_insts] > 0} {
  # the new cells stay free too, since the repair may have resized them
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach inst $repair_insts {
    lappend padded {*}[get_cells -quiet [$inst getName]]
  }
  set_placement_padding -instances $padded -left $new_cell_padding -right $new_cell_padding
  set strap_blockages {}
  foreach span $strap_spans {
    lappend strap_blockages [odb::dbBlockage_create $block {*}$span]
  }
  detailed_placement
  foreach blockage $strap_blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
set repair_kinds [dict create]
foreach inst $repair_insts {
  dict incr repair_kinds [[$inst getMaster] getName]
}
puts $report [format "repair of the new nets: %d cells added (%s), wires split over %d um; setup repair of the new cells to a margin of %.0f ps in %d s" [llength $repair_insts] \
  [join [lmap {kind count} $repair_kinds {format "%d %s" $count $kind}] ", "] $repair_wire_length $repair_setup_margin $repair_timing_seconds]
report_worst_slack -max

# scan: each new register follows the nearest scan flop of its own clock in
# that flop's chain, the new registers behind one flop in order of distance
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [clock_port $net]
}

proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  return ""
}

set links 0
dict for {clock members} $registers {
  set anchors [dict create]
  set chain_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} continue
    if {[flop_clock $inst] ne $clock || [scan_successor $inst] eq ""} continue
    lappend chain_flops [list $inst {*}[center $inst]]
  }
  if {[llength $chain_flops] == 0} {
    error "patch: no scan flop of $clock with a successor on its chain"
  }
  foreach inst $members {
    lassign [center $inst] x y
    set best ""
    foreach flop $chain_flops {
      lassign $flop anchor anchor_x anchor_y
      set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $anchor $distance]
      }
    }
    dict lappend anchors [[lindex $best 0] getName] [list $inst [lindex $best 1]]
  }
  dict for {anchor_name followers} $anchors {
    set anchor [$block findInst $anchor_name]
    set successor [scan_successor $anchor]
    set previous [[$anchor findITerm QN] getNet]
    dict set touched [$previous getName] $previous
    set enable [[$anchor findITerm SE] getNet]
    dict set touched [$enable getName] $enable
    foreach follower [lsort -real -index 1 $followers] {
      set inst [lindex $follower 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [[$inst findITerm QN] getNet]
      dict set touched [$previous getName] $previous
      incr links
    }
    $successor disconnect
    $successor connect $previous
  }
  puts $report "scan $clock: [llength $members] registers behind [dict size $anchors] chain flops"
}

# unconnected pins of the new cells stop the stage
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "patch: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# the new and changed nets, routed alone
set cut_nets [dict create]
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set cut_nets $name $net
}
set rerouted [eco_reroute cut_nets $new_insts $report]
dict with rerouted {}
puts $report "route: [dict size $cut_nets] nets ([llength $released] held nets released, [llength $moved] cell moves), router violations $violations, router sessions $route_seconds s"
close $report
exec cp $build_dir/6_eco_nets.txt $build_dir/6_patch_nets.txt
puts [exec cat $report_dir/patch_summary.txt]
if {$violations > 0} {
  write_db $build_dir/6_route_violations.odb
  error "patch: $violations router violations left, see $report_dir/eco_drc.rpt and 6_route_violations.odb"
}

write_db $build_dir/6_route.odb
