source flow/common/platform.tcl
set block_name $::env(FLOW_BLOCK)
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
# slews at the clock port (ps) at which the timing view's latency is written
set latency_slews {0 20 40 60 80 100 120}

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
  # pins and outline as the tool writes them, obstructions of our own
  set raw $out_dir/$design_name.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # signal pins on the edge layer, supply straps on the top layer
  set edge_pins {}
  set edge_end 0
  set supply_straps {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pins [$bterm getName]
          if {$layer eq $top_routing_layer && [$box xMin] == 0 && [$box xMax] == $width} {
            lappend supply_straps [list [$box yMin] [$box yMax]]
            set strap_width [$box getDY]
          }
        } else {
          if {$layer ne $pin_layer} {
            error "abstract: pin [$bterm getName] on $layer, not $pin_layer"
          }
          if {[$box xMin] != 0} {
            error "abstract: pin [$bterm getName] is not on the west edge"
          }
          lappend edge_pins [list [$box yMin] [$box yMax]]
          set edge_end [expr {max($edge_end, [$box xMax])}]
        }
      }
    }
  }
  if {[llength $supply_straps] == 0} {
    error "abstract: no supply strap spans the block on $top_routing_layer"
  }

  set obstructions {}
  # obstructions over the pin column stand for the block's own wires there,
  # all of them of the layer's minimum width, and carry that width as their
  # design-rule width: without it the router took each of them as wide metal
  # and kept 0.072 um from it, so that every wire on a pin lane, one track
  # wide, broke that spacing (1,174 of 1,471 violations, top_route_6)
  set narrow_obstructions {}
  set outline [list 0 0 $width $height]

  # the layer above the edge pins is open over the pins, where the block's
  # floorplan keeps a routing obstruction of its own over the pin column, so
  # that the top can reach the pins from above; with that layer closed over
  # the whole block the router found no access point for the first signal
  # pin of the view (DRT-0073)
  set above_level [expr {[[$tech findLayer $pin_layer] getRoutingLevel] + 1}]
  set above_pins [[$tech findRoutingLayer $above_level] getName]
  set column_kept 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $above_pins && [$box xMin] <= 0 && [$box xMax] >= $edge_end
        && [$box yMin] <= 0 && [$box yMax] >= $height} {
      set column_kept 1
    }
  }
  if {!$column_kept} {
    error "abstract: no routing obstruction keeps $above_pins free over the pin column (0 to [um $edge_end] um)"
  }

  # the opening is a window over each pin alone, three tracks of the layer
  # above to either side of the pin's centre: with the whole column open, the
  # top's router ran data wires along it and up onto the block's supply
  # straps (636 violations, top_route_5); with one track to either side the
  # first pin had no access point again, as with the column closed
  set above_pitch [[$tech findRoutingLayer $above_level] getPitch]
  set windows {}
  foreach span $edge_pins {
    lassign $span y0 y1
    set centre [expr {($y0 + $y1) / 2}]
    lappend windows [list [expr {$centre - 3 * $above_pitch}] [expr {$centre + 3 * $above_pitch}]]
  }

  # every routing layer below the top one, the edge layer aside
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set closed_layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level < $top_level && [$layer getName] ne $pin_layer} {
      lappend closed_layers [$layer getName]
      if {$level == $above_level} {
        dict lappend obstructions [$layer getName] [list $edge_end 0 $width $height]
        foreach span [subtract_spans 0 $height $windows 0] {
          lassign $span y0 y1
          dict lappend narrow_obstructions [$layer getName] [list 0 $y0 $edge_end $y1]
        }
      } else {
        dict lappend obstructions [$layer getName] $outline
      }
    }
  }

  # edge layer: all but a lane to each pin from the block edge
  set m4_spacing [[$tech findLayer $pin_layer] getSpacing]
  dict lappend obstructions $pin_layer [list $edge_end 0 $width $height]
  foreach span [subtract_spans 0 $height $edge_pins $m4_spacing] {
    lassign $span y0 y1
    dict lappend narrow_obstructions $pin_layer [list 0 $y0 $edge_end $y1]
  }

  # top layer: the lower part of every band less the straps, which keep the
  # wide-metal spacing; the upper part of each band stays open for the top
  set top_layer [$tech findLayer $top_routing_layer]
  set wide_spacing [$top_layer getSpacing $strap_width $width]
  set pitch [expr {round($band_pitch * $dbu)}]
  set open [expr {round($band_free * $dbu)}]
  set bands 0
  for {set bottom 0} {$bottom < $height} {incr bottom $pitch} {
    set top [expr {min($bottom + $pitch - $open, $height)}]
    foreach span [subtract_spans $bottom $top $supply_straps $wide_spacing] {
      lassign $span y0 y1
      if {$y1 - $y0 >= [$top_layer getWidth]} {
        dict lappend obstructions $top_routing_layer [list 0 $y0 $width $y1]
      }
    }
    incr bands
  }
  # and the pin column, where the block's straps reach its edge: the top's
  # data wires that ended there on the top layer shorted or stood too close
  # to them (121 violations, top_route_6); closed in the lower part of each
  # band period only, so that the bands stay whole for the top (over the full
  # height, the top floorplan check found the closure in all 17 bands)
  for {set bottom 0} {$bottom < $height} {incr bottom $pitch} {
    dict lappend obstructions $top_routing_layer \
      [list 0 $bottom $edge_end [expr {min($bottom + $pitch - $open, $height)}]]
  }

  set text [split [read [set channel [open $raw r]]] "\n"]
  close $channel
  set lef [open $out_dir/$design_name.lef w]
  # the supply pins keep their straps only, since the rails' ends at the
  # block edge lie under the obstructions
  set skipping 0
  set supply 0
  set pin_layer_now ""
  foreach line $text {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set supply [expr {$name in $supply_pins}]
    } elseif {[regexp {^  END } $line]} {
      set supply 0
    }
    if {$supply && [regexp {^\s+LAYER (\S+) ;} $line -> pin_layer_now]} {
      if {$pin_layer_now ne $top_routing_layer} continue
    }
    if {$supply && [regexp {^\s+RECT } $line] && $pin_layer_now ne $top_routing_layer} {
      continue
    }
    if {[string trim $line] eq "OBS"} {
      set skipping 1
      puts $lef "  OBS"
      foreach layer [lsort -unique [concat $closed_layers [list $pin_layer $top_routing_layer]]] {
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
    if {[string match "  SIZE *" $line]} {
      puts $lef "  SYMMETRY X Y ;"
    }
  }
  close $lef
  file delete $raw
  puts "abstract: $design_name.lef, [llength $edge_pins] edge pins, [llength $supply_straps] supply straps, $bands bands open on $top_routing_layer"
  exit
}

# timing view of one corner, in a session that loads that corner alone
if {$view ni {SS TT FF}} {
  error "abstract: FLOW_VIEW is $view, not lef, SS, TT or FF"
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs($view) [list $sram_lib]] {
  read_liberty $lib
}

# the routed block is extracted, a placed one estimated; a built tree is propagated
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clock_net [[$block findBTerm clk] getNet]
set tree 0
foreach iterm [$clock_net getITerms] {
  if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 1
  }
}
set ::clock_tree_built $tree
set ::writing_timing_model 1
read_sdc $sdc_file
if {$routed} {
  # extract_parasitics alone leaves the timer without them: the latency and
  # the view were written with bare pins (168.5 ps at SS, against 205.1 ps
  # with the parasitics read back), until the file was written and read here
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $out_dir/${design_name}_$view.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  estimate_parasitics -placement
}

# mean clock arrival at the block's registers, which the top's own tree must
# match, then the earliest and the latest, for each of a range of slews at the
# clock port: the top's tree reads the line of the slew at its taps
set latency_file [open $out_dir/${design_name}_$view.latency w]
if {$tree} {
  foreach slew $latency_slews {
    set_input_transition $slew [get_ports clk]
    lassign [::clock_arrival::measure clk] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        lappend times [sta::time_sta_ui $time]
      }
    }
    set times [lsort -real $times]
    puts $latency_file [format "clk %.1f %.1f %.1f %.1f" $slew [mean_clock_arrival clk] [lindex $times 0] [lindex $times end]]
  }
  set_input_transition 0 [get_ports clk]
} else {
  puts $latency_file "clk ideal"
}
close $latency_file

set lib_file $out_dir/${design_name}_$view.lib
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $lib_file
puts "abstract: [file tail $lib_file] from [file tail $source_db], [expr {$routed ? "extracted" : "estimated"}] parasitics, [expr {$tree ? "propagated" : "ideal"}] clock"
