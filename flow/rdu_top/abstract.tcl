source flow/common/platform.tcl
set block_name rdu_top
set build_dir $::env(FLOW_BUILD)
set source_db $::env(FLOW_SOURCE)
set view $::env(FLOW_VIEW)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
source flow/$block_name/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] dx]
set height [[$block getDieArea] dy]
set top_routing_layer [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc lef_rect {box} {
  lassign $box x0 y0 x1 y1
  return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# spans of a closed range less a list of spans, each grown by a spacing
proc subtract_spans {low high taken spacing} {
  set free {}
  set start $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    set a [expr {$a - $spacing}]
    set b [expr {$b + $spacing}]
    if {$a > $start} {
      lappend free [list $start [expr {min($a, $high)}]]
    }
    set start [expr {max($start, $b)}]
    if {$start >= $high} break
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

if {$view eq "lef"} {
  set raw $out_dir/$design_name.raw.lef
  write_abstract_lef $raw

  # signal pins by layer and edge, supply pins by layer
  set edge_pins {}
  set pin_depths {}
  set supply_pins {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pins [$bterm getName]
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            dict set supply_layers $layer 1
          }
          continue
        }
        if {[$box yMin] == 0} {
          set edge south
          set span [list [$box xMin] [$box xMax]]
          set depth [$box yMax]
        } elseif {[$box yMax] == $height} {
          set edge north
          set span [list [$box xMin] [$box xMax]]
          set depth [expr {$height - [$box yMin]}]
        } elseif {[$box xMin] == 0} {
          set edge west
          set span [list [$box yMin] [$box yMax]]
          set depth [$box xMax]
        } elseif {[$box xMax] == $width} {
          set edge east
          set span [list [$box yMin] [$box yMax]]
          set depth [expr {$width - [$box xMin]}]
        } else {
          error "abstract: pin [$bterm getName] is on no edge of the die"
        }
        dict lappend edge_pins $layer $edge $span
        dict set pin_depths $layer $edge [expr {max($depth, [dict exists $pin_depths $layer $edge] ? [dict get $pin_depths $layer $edge] : 0)}]
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  if {[dict size $supply_layers] == 0} {
    error "abstract: no supply pin above $top_routing_layer"
  }

  # every routing layer up to the top one is closed over the die; on a pin
  # layer the closure stops short of the pins' edges, and a band as deep as
  # the pins is closed between them, so that each pin is reached from outside
  # the die on its own layer. The band pieces carry the layer's minimum width
  # as their design-rule width, as in the slice's view, so that a wire on a
  # pin lane keeps the minimum spacing from them and not the wide-metal one
  set obstructions {}
  set narrow_obstructions {}
  set closed_layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} continue
    set name [$layer getName]
    lappend closed_layers $name
    if {![dict exists $edge_pins $name]} {
      dict lappend obstructions $name [list 0 0 $width $height]
      continue
    }
    set depths [dict get $pin_depths $name]
    set inner_x0 [expr {[dict exists $depths west] ? [dict get $depths west] : 0}]
    set inner_y0 [expr {[dict exists $depths south] ? [dict get $depths south] : 0}]
    set inner_x1 [expr {$width - ([dict exists $depths east] ? [dict get $depths east] : 0)}]
    set inner_y1 [expr {$height - ([dict exists $depths north] ? [dict get $depths north] : 0)}]
    dict lappend obstructions $name [list $inner_x0 $inner_y0 $inner_x1 $inner_y1]
    set spacing [$layer getSpacing]
    set taken {south {} north {} west {} east {}}
    foreach {edge span} [dict get $edge_pins $name] {
      dict lappend taken $edge $span
    }
    dict for {edge spans} $taken {
      if {$edge in {south north}} {
        set free [subtract_spans 0 $width $spans $spacing]
      } else {
        set free [subtract_spans 0 $height $spans $spacing]
      }
      foreach span $free {
        lassign $span a b
        switch $edge {
          south { set box [list $a 0 $b $inner_y0] }
          north { set box [list $a $inner_y1 $b $height] }
          west { set box [list 0 $a $inner_x0 $b] }
          east { set box [list $inner_x1 $a $width $b] }
        }
        lassign $box x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
          dict lappend narrow_obstructions $name $box
        }
      }
    }
  }

  set text [split [read [set channel [open $raw r]]] "\n"]
  close $channel
  set lef [open $out_dir/$design_name.lef w]
  puts $lef "# generated by make handoff (flow/rdu_top/abstract.tcl) from the final database of $design_name"
  # the supply pins keep their straps above the top routing layer only, since
  # everything below lies under the obstructions
  set skipping 0
  set supply 0
  set layer_now ""
  foreach line $text {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set supply [expr {$name in $supply_pins}]
    } elseif {[regexp {^  END } $line]} {
      set supply 0
    }
    if {$supply && [regexp {^\s+LAYER (\S+) ;} $line -> layer_now]} {
      if {![dict exists $supply_layers $layer_now]} continue
    }
    if {$supply && [regexp {^\s+RECT } $line] && ![dict exists $supply_layers $layer_now]} {
      continue
    }
    if {[string trim $line] eq "OBS"} {
      set skipping 1
      puts $lef "  OBS"
      foreach layer $closed_layers {
        puts $lef "    LAYER $layer ;"
        foreach box [dict get $obstructions $layer] {
          puts $lef [lef_rect $box]
        }
        if {[dict exists $narrow_obstructions $layer]} {
          puts $lef "    LAYER $layer DESIGNRULEWIDTH [um [[$tech findLayer $layer] getWidth]] ;"
          foreach box [dict get $narrow_obstructions $layer] {
            puts $lef [lef_rect $box]
          }
        }
      }
      puts $lef "  END"
      continue
    }
    if {$skipping} {
      if {[string trim $line] eq "END"} {
        set skipping 0
      }
      continue
    }
    puts $lef $line
  }
  close $lef
  file delete $raw
  set pin_count 0
  dict for {layer pins} $edge_pins {
    incr pin_count [expr {[llength $pins] / 2}]
  }
  puts "abstract: $design_name.lef, $pin_count signal pins on [dict keys $edge_pins], supply pins on [dict keys $supply_layers], closed [join $closed_layers ,]"
  exit
}

# timing view of one corner, in a session that loads that corner alone, with
# the slices through their own view of the same corner
if {$view ni {SS TT FF}} {
  error "abstract: FLOW_VIEW is $view, not lef, SS, TT or FF"
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs($view) [list $sram_lib $slice_lib($view)]] {
  read_liberty $lib
}

# clocks stay undriven while the view is written, because write_timing_model
# would add the driver's delay to every arc of the view; the top's SDC drives
# every input, clocks included, so the clock ports are left out here
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
read_spef $::env(FLOW_SPEF)

set lib_file $out_dir/${design_name}_$view.lib
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $lib_file
puts "abstract: [file tail $lib_file] from [file tail $source_db] and [file tail $::env(FLOW_SPEF)], clocks [join [lmap clock [all_clocks] {get_name $clock}] ,] undriven"
