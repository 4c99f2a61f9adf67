# Hold repair with the kit's delay cells. The flow's dont-use list excludes
# every 0.67-drive cell, the kit's hold buffers HB1xp67 to HB4xp67 with
# them, so hold repair took BUFx2 for all of its cells: 6,317 of them on the
# top after top_route_10, 1,141 within the 10 um next to the south edge
# under the gradient and output ports, where the legaliser then moved the
# repair's wire buffers up to 73 um away, and sign-off found 16 pins over the
# slew limit on those stretched nets (signoff_top_6). At SS an HB4xp67 gives
# about 75 ps for 0.102 um2 against about 27 ps for 0.073 um2 of BUFx2 (the
# Liberty tables at a 1.4 fF load), so a hold repair needs about a third of
# the cells and half the area. The delay cells are allowed for the hold
# repair alone: the other repairs keep the dont-use list, since their
# buffers must drive wires.
#
# The repair takes one cell for all its buffers, the one with the most delay
# per area, HB4xp67. Its 35 ps at FF is too coarse where setup is tight: on
# the first trial the tree stage left 1,725 endpoints repaired but FF hold
# at -4.3 ps from the grad_valid port, which BUFx2 had closed to -0.1 ps
# (top_cts_11). So a second repair with the dont-use list as it stands, and
# thus BUFx2, follows wherever hold at a corner is still under the margin.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {args} {
  unset_dont_use $::hold_delay_cells
  set failed [catch {repair_timing -hold {*}$args} message options]
  set_dont_use $::hold_delay_cells
  if {$failed} {
    return -options $options $message
  }
  set margin 0.0
  set index [lsearch -exact $args -hold_margin]
  if {$index >= 0} {
    set margin [lindex $args [expr {$index + 1}]]
  }
  set worst [sta::worst_slack -min]
  puts [format "hold: %.1f ps after the delay cells, margin %.1f ps" $worst $margin]
  if {$worst < $margin} {
    repair_timing -hold {*}$args
  }
}

# the hold cells in the design by master, for the stage's log
proc hold_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  return $masters
}
