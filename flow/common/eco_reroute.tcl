# The cut nets lose their wires, and the router in its own session routes
# them alone against every other net's wires held as they are, and its wires
# are spliced into the cut nets. A violation against a held net after the
# router's last pass is a held wire over the only access point of a pin: a
# new cell under it moves out of that spot, else the held net, a signal net
# only, loses its wires too. Clock nets are not released, since that would
# move the clock arrivals that the ECO was judged against. Against a supply
# net alone, the signal nets with a pin near the spot give way. A violation
# between routed nets alone that stands after a later session moves the new
# cell under it. The next session
# routes only the nets of the violations, the released nets and the nets of
# the moved cells, with every other net held, the cut nets just routed too.
# cut_nets names a dict of net name to net in the caller, which gains the
# released nets. A moved cell keeps out of the boxes in ::eco_keep_out (dbu,
# x0 y0 x1 y1), where the caller sets that list.
proc eco_splice {routed} {
  global block db build_dir
  set tech [$db getTech]
  set routes [open $build_dir/6_eco_routes.txt r]
  set spliced 0
  set encoder ""
  foreach line [split [read $routes] "\n"] {
    if {$line eq ""} continue
    set fields [lrange $line 1 end]
    switch [lindex $line 0] {
      net {
        if {$encoder ne ""} {
          $encoder end
        }
        set name [lindex $fields 0]
        if {![dict exists $routed $name]} {
          error "eco: the router wrote wires for $name, which the ECO did not cut"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create [dict get $routed $name]]
        incr spliced
      }
      path { $encoder newPath [$tech findLayer [lindex $fields 0]] [lindex $fields 1] }
      point { $encoder addPoint {*}$fields }
      techvia { $encoder addTechVia [$tech findVia [lindex $fields 0]] }
      via {
        set via [$block findVia [lindex $fields 0]]
        if {$via eq "NULL"} {
          error "eco: via [lindex $fields 0] of the router's wires is not in the database"
        }
        $encoder addVia $via
      }
      rect { $encoder addRect {*}$fields }
      default { error "eco: [lindex $line 0] in the router's wires is not understood" }
    }
  }
  if {$encoder ne ""} {
    $encoder end
  }
  close $routes
  if {$spliced != [dict size $routed]} {
    error "eco: the router's wires cover $spliced of [dict size $routed] cut nets"
  }
}

proc eco_reroute {cut_nets_name hold_added report} {
  upvar $cut_nets_name cut_nets
  global block db build_dir report_dir
  set dbu [$block getDbUnitsPerMicron]
  set eco_route_attempts 4
  if {[info exists ::env(ECO_ROUTE_ATTEMPTS)] && $::env(ECO_ROUTE_ATTEMPTS) ne ""} {
    set eco_route_attempts $::env(ECO_ROUTE_ATTEMPTS)
  }
  # microns around a violation against a supply net within which signal
  # nets give way
  set supply_window 1.0
  set released {}
  set moved {}
  set spots [dict create]
  set route_log $build_dir/logs/eco_route.log
  set drc_report $report_dir/eco_drc.rpt
  set route_start [clock seconds]
  set routed $cut_nets
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    set net_list [open $build_dir/6_eco_nets.txt w]
    dict for {name net} $routed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $net_list $name
    }
    close $net_list
    write_def $build_dir/6_eco_patch.def
    if {[catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/common/eco_route.tcl >& $route_log} message]} {
      error "eco: the router's session stopped, see $route_log: [lindex [split [exec tail -n 5 $route_log] \n] end]"
    }
    exec cp $route_log $build_dir/logs/eco_route_$attempt.log
    exec cp $drc_report $report_dir/eco_drc_$attempt.rpt
    set passes [regexp -all -inline {Number of violations = (\d+)} [exec cat $route_log]]
    puts $report [format "router attempt %d: %d nets, violations by pass %s" $attempt [dict size $routed] \
      [join [lmap {match count} $passes {set count}] ", "]]
    eco_splice $routed
    set held {}
    set buffers {}
    set offenders {}
    set supply_spots {}
    set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
      [exec cat $drc_report]]
    foreach {match sources x1 y1 x2 y2} $markers {
      set held_here {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} continue
        if {[dict exists $cut_nets [$net getName]]} {
          dict set offenders [$net getName] $net
        } else {
          lappend held_here $net
        }
      }
      set buffer ""
      foreach inst $hold_added {
        set box [$inst getBBox]
        if {$x2 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] && $y2 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]} {
          set buffer $inst
        }
      }
      # between routed nets alone: after the first session, in which every
      # cut net was routed, a new cell under the violation moves, since the
      # router met the same spot with both nets free
      if {[llength $held_here] == 0} {
        if {$attempt > 1 && $buffer ne ""} {
          dict set buffers [$buffer getName] $buffer
        }
        continue
      }
      if {$buffer ne ""} {
        dict set buffers [$buffer getName] $buffer
      } else {
        set signal_here 0
        foreach net $held_here {
          if {[$net getSigType] eq "SIGNAL"} {
            dict set held [$net getName] $net
            set signal_here 1
          }
        }
        if {!$signal_here} {
          lappend supply_spots [list [expr {round(($x1 - $supply_window) * $dbu)}] [expr {round(($y1 - $supply_window) * $dbu)}] \
            [expr {round(($x2 + $supply_window) * $dbu)}] [expr {round(($y2 + $supply_window) * $dbu)}]]
        }
      }
    }
    # a cut net against a supply net alone has no free track beside the held
    # wires there: the signal nets with a pin within the window of the spot
    # give way too, and the cut nets with a pin there are routed again
    if {[llength $supply_spots] > 0} {
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach spot $supply_spots {
          lassign $spot sx1 sy1 sx2 sy2
          if {[$box xMax] >= $sx1 && [$box xMin] <= $sx2 && [$box yMax] >= $sy1 && [$box yMin] <= $sy2} {
            set near 1
            break
          }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          # a block's pins count one by one, not by its outline
          set pin [$iterm getBBox]
          set near 0
          foreach spot $supply_spots {
            lassign $spot sx1 sy1 sx2 sy2
            if {[$pin xMax] >= $sx1 && [$pin xMin] <= $sx2 && [$pin yMax] >= $sy1 && [$pin yMin] <= $sy2} {
              set near 1
              break
            }
          }
          if {!$near} continue
          if {[dict exists $cut_nets [$net getName]]} {
            dict set offenders [$net getName] $net
          } elseif {[$net getWire] ne "NULL"} {
            dict set held [$net getName] $net
          }
        }
      }
      puts $report "  [llength $supply_spots] violations against supply nets alone, signal nets within $supply_window um given way"
    }
    if {([dict size $held] == 0 && [dict size $buffers] == 0 && [dict size $offenders] == 0) || $attempt == $eco_route_attempts} break
    set routed $offenders
    dict for {name net} $held {
      dict set cut_nets $name $net
      dict set routed $name $net
      lappend released $name
    }
    if {[dict size $held] > 0} {
      puts $report "  held nets released: [join [dict keys $held] {, }]"
    }

    # a buffer moves out of blockages over this spot and its earlier ones,
    # the other cells locked, and its nets are routed again
    if {[dict size $buffers] > 0} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $buffers [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      set blockages {}
      dict for {name buffer} $buffers {
        set box [$buffer getBBox]
        dict lappend spots $name [list [expr {[$box xMin] - $dbu / 2}] [$box yMin] [expr {[$box xMax] + $dbu / 2}] [$box yMax]]
        foreach spot [dict get $spots $name] {
          lappend blockages [odb::dbBlockage_create $block {*}$spot]
        }
        lappend moved $name
        foreach iterm [$buffer getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [dict exists $cut_nets [$net getName]]} {
            dict set routed [$net getName] $net
          }
        }
      }
      # and out of the caller's keep-out boxes, if it names any
      if {[info exists ::eco_keep_out]} {
        foreach box $::eco_keep_out {
          lappend blockages [odb::dbBlockage_create $block {*}$box]
        }
      }
      detailed_placement
      foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
      }
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose
      puts $report "  buffers moved: [join [dict keys $buffers] {, }]"
    }
  }
  set route_seconds [expr {[clock seconds] - $route_start}]
  if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report"
  }
  set eco_violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  # the list of every net that a session routed, the released nets among
  # them, for the untouched-wires check: each session rewrote the file with
  # its own nets alone, so that the last session's few nets were all that the
  # check read (release 1.1's first routed patch: 17 of 1,299 nets)
  set net_list [open $build_dir/6_eco_nets.txt w]
  foreach name [lsort [dict keys $cut_nets]] {
    puts $net_list $name
  }
  close $net_list
  return [dict create released $released moved $moved route_seconds $route_seconds violations $eco_violations]
}
