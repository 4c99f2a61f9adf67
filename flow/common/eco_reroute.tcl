# The cut nets lose their wires, and the router in its own session routes
# them alone against every other net's wires held as they are, and its wires
# are spliced into the cut nets. A violation against a held net after the
# router's last pass is a held wire over the only access point of a pin: a
# new cell under it moves out of that spot, else the held net, a signal net
# only, loses its wires too. Clock nets are not released, since that would
# move the clock arrivals that the ECO was judged against. The next session
# routes only the nets of the violations, the released nets and the nets of
# the moved cells, with every other net held, the cut nets just routed too.
# cut_nets names a dict of net name to net in the caller, which gains the
# released nets.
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
      if {[llength $held_here] == 0} continue
      set buffer ""
      foreach inst $hold_added {
        set box [$inst getBBox]
        if {$x2 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] && $y2 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]} {
          set buffer $inst
        }
      }
      if {$buffer ne ""} {
        dict set buffers [$buffer getName] $buffer
      } else {
        foreach net $held_here {
          if {[$net getSigType] eq "SIGNAL"} {
            dict set held [$net getName] $net
          }
        }
      }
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
  return [dict create released $released moved $moved route_seconds $route_seconds violations $eco_violations]
}
