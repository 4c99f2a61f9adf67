# Global-route parasitics with the project's own layer values, in place of
# estimate_parasitics -global_routing on the platform's. The estimator takes
# one value per layer for every net, while extraction gives the clock nets,
# with their double spacing, a fifth to a third less capacitance on M4, M5
# and M7 than the signal nets beside them. Both sets are estimated and
# written out, and the signal estimate with the clock nets' sections taken
# from the clock estimate is read back. read_spef drops every parasitic that
# it does not read, so the merged file holds every net.

set route_parasitics_dir [expr {[info exists route_parasitics_dir] ? $route_parasitics_dir : "$build_dir/route_parasitics"}]

# one D_NET section a net, keyed by the name without escapes
proc spef_sections {file_name} {
  set in [open $file_name]
  set header {}
  set sections [dict create]
  set name ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [string map {\\ {}} [lindex $line 1]]
      set body [list $line]
    } elseif {$name eq ""} {
      lappend header $line
    } else {
      lappend body $line
      if {[string match {\*END*} $line]} {
        dict set sections $name [join $body "\n"]
        set name ""
      }
    }
  }
  close $in
  return [list [join $header "\n"] $sections]
}

proc merge_clock_nets {signal_file clock_file target} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [string map {\\ {}} [$net getName]]
    }
  }
  lassign [spef_sections $signal_file] header signal
  lassign [spef_sections $clock_file] - clock
  set taken 0
  foreach name $clock_nets {
    if {[dict exists $clock $name] && [dict exists $signal $name]} {
      dict set signal $name [dict get $clock $name]
      incr taken
    }
  }
  if {$taken != [llength $clock_nets]} {
    error "route parasitics: [llength $clock_nets] clock nets, $taken of them in both estimates"
  }
  set out [open $target w]
  puts $out $header
  dict for {name section} $signal {
    puts $out $section
  }
  close $out
  return $taken
}

proc estimate_route_parasitics {} {
  global route_parasitics_dir
  file mkdir $route_parasitics_dir
  source flow/rdu_top/layer_rc_clock.tcl
  estimate_parasitics -global_routing -spef_file $route_parasitics_dir/clock.spef
  source flow/rdu_top/layer_rc_signal.tcl
  estimate_parasitics -global_routing -spef_file $route_parasitics_dir/signal.spef
  foreach scene {SS FF} {
    merge_clock_nets $route_parasitics_dir/signal_$scene.spef $route_parasitics_dir/clock_$scene.spef \
      $route_parasitics_dir/estimate_$scene.spef
    read_spef -reduce -corner $scene $route_parasitics_dir/estimate_$scene.spef
    file delete $route_parasitics_dir/signal_$scene.spef $route_parasitics_dir/clock_$scene.spef
  }
}
