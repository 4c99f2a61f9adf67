set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_$vt_primary
set tree_buffers [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary $clock_buffer]
set sram_buffer BUFx16f_ASAP7_75t_$vt_primary
set sram_clock_lead 60.0

# flat timing at the top reads the block's hold 4 to 6 ps worse than the block alone
set hold_margin 6.0

# nets of the tree below a net, through buffers and clock gates
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# latest rising arrival at a pin, in ps
proc rise_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "clock: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean arrival at the flops below a clock gate
proc flop_mean {gate_net} {
  set arrivals {}
  foreach net [tree_nets $gate_net] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend arrivals [rise_arrival [iterm_name $iterm]]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock: no flop on [$gate_net getName]"
  }
  return [mean $arrivals]
}

# the tree builder would put the SRAMs on a macro tree of their own, far from
# their bank's flops, so their clock pins leave the bank clock until the tree is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set gate_net [[$inst findITerm rclk] getNet]
  if {$gate_net eq "NULL" || $gate_net ne [[$inst findITerm wclk] getNet]} {
    error "clock: [$inst getName] has rclk and wclk on different nets"
  }
  lappend srams [list $inst [$gate_net getName]]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
if {[llength $srams] == 0} {
  error "clock: no $sram_master in the block"
}

# register tree from the tap, through the bank clock gates
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# each bank's SRAM clock comes from its own pair of buffers, fed from the net
# of the bank tree whose arrival puts the SRAM pins sram_clock_lead ahead of
# the bank's flops, and a second pass corrects the choice with the delay
# measured in the first. The first buffer stands at its feed, because the wire
# to the SRAM hung on an ICGx1 slowed the whole bank by 30 to 70 ps; the
# second stands by the SRAM's clock pins, because the bank's clock gate may
# lie 45 um from them, and with one buffer driving that wire and both SRAM
# clock pins (55 fF) the routed wire alone took 71 ps at FF and the SRAM's
# inputs missed hold by 11.6 ps (final_slice of this pass)
set sram_taps {}
lassign $sram_halo sram_halo_x sram_halo_y
set row_step [[lindex [$block getRows] 0] getSite]
set row_height_dbu [$row_step getHeight]
set core_bottom [[[lindex [$block getRows] 0] getBBox] yMin]
foreach entry $srams {
  lassign $entry sram gate_name
  set gate_net [$block findNet $gate_name]
  set nets [tree_nets $gate_net]
  set target [expr {[flop_mean $gate_net] - $sram_clock_lead}]
  set feeds {}
  foreach net $nets {
    lappend feeds [list $net [rise_arrival [iterm_name [tree_driver $net]]]]
  }

  # the buffers and their nets get different names, because a SPEF reader
  # takes a net's nodes for the pins of an instance of the same name
  set name clock_sram_[llength $sram_taps]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] ${name}_buffer]
  set leaf [odb::dbInst_create $block [$db findMaster $sram_buffer] ${name}_leaf]
  set link_net [odb::dbNet_create $block ${name}_link]
  set sram_net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $link_net
  [$leaf findITerm A] connect $link_net
  [$leaf findITerm Y] connect $sram_net
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] connect $sram_net
  }
  set pin_box [[$sram findITerm rclk] getBBox]
  set leaf_x [expr {[[$sram getBBox] xMin] - round(($sram_halo_x + 0.5) * $dbu) - [[$leaf getMaster] getWidth]}]
  set leaf_y [expr {$core_bottom + int(([$pin_box yMin] - $core_bottom) / $row_height_dbu) * $row_height_dbu}]
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus PLACED
  set delay 40.0
  set best ""
  for {set pass 0} {$pass < 2} {incr pass} {
    set chosen ""
    foreach feed $feeds {
      lassign $feed net arrival
      if {$chosen eq "" || abs($arrival + $delay - $target) < abs($chosen_arrival + $delay - $target)} {
        set chosen $net
        set chosen_arrival $arrival
      }
    }
    if {$chosen eq $best} break
    set best $chosen
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    $buffer setLocation {*}[[[tree_driver $best] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delay [expr {[rise_arrival "[$sram getName]/rclk"] - $chosen_arrival}]
  }
  lappend sram_taps [list $sram $name [$best getName] $gate_name]
}
global_connect

# double spacing at the default width on every tree net but those to the
# flops, which keep the default rule, since with it among the flop pins the
# router still had 25,482 violations after its first pass. Double width is
# left out: M2 to M6 allow only rectangles, and the wide clock wires with
# their narrower via ends left rectangle-only violations on M4 and M5 that the
# router cleared by about five a pass (159 and 45 after its ninth)
create_ndr -name clock_spacing -spacing {*2}
set clock_port_net [[$block findBTerm clk] getNet]
foreach net [tree_nets $clock_port_net] {
  $net setSigType CLOCK
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}
