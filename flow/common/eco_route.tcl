# Scratch session of the ECO stage: the nets that the ECO cut are routed
# alone, from the ECO's DEF, while every other net's wires are held as special
# wires, which the router neither rips up nor moves, and whose pins it leaves
# without access points. A session that read the routed database took every
# wire as its own and routed the whole top again (make_signoff_31c16b4).
source flow/common/platform.tcl
set block_name $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
source flow/$block_name/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $build_dir/6_eco_patch.def
set block [ord::get_db_block]

set routed [dict create]
set names [open $build_dir/6_eco_nets.txt r]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: net $name still has its wires"
  }
  dict set routed $name $net
}
close $names
if {[dict size $routed] == 0} {
  error "eco route: no net to route"
}

# held nets to special wires
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
      }
    }
    # the path iterator leaves out the router's patches
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}] STRIPE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  hold_net $net
  incr held
}
puts "eco route: [dict size $routed] nets to route, $held nets held"

# guides for the cut nets alone, then the router
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[llength $routing_adjustment] == 1} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
} else {
  foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -allow_congestion -verbose

set drc_report $report_dir/eco_drc.rpt
file delete $drc_report
set detail_args [list -output_drc $drc_report -verbose 1]
# release 1.1's patch routes about 1,200 nets, whose last violations the
# route loop clears faster by moving cells and releasing held nets than by
# more passes of one session
if {[info exists ::env(ECO_ROUTE_PASSES)] && $::env(ECO_ROUTE_PASSES) ne ""} {
  set route_passes $::env(ECO_ROUTE_PASSES)
}
if {[info exists route_passes]} {
  lappend detail_args -droute_end_iter $route_passes
}
detailed_route {*}$detail_args
if {![file exists $drc_report]} {
  error "eco route: the router wrote no violation report"
}

# wire paths of the cut nets, one Tcl list a line
set out [open $build_dir/6_eco_routes.txt w]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco route: the router left $name without wires"
  }
  puts $out [list net $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      puts $out [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      puts $out [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      puts $out [list via [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      puts $out [list techvia [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      puts $out [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
    } else {
      error "eco route: wire operation $op on $name is not carried over"
    }
  }
}
close $out
