# Routes the nets that an ECO cut, and nothing else, in a scratch session
# from the ECO's DEF. Every other net is held: its wires become special wires
# of the same net, so that the router takes them as fixed shapes, gives their
# pins no access points, and can neither rip them up nor move them. The
# router's wires of the cut nets are written as wire paths, which the ECO
# session splices into its own database.
#
# In a session that reads the routed database, the router reads every wire as
# its own: its repair passes rip up old nets near a violation, and a pin of
# such a net whose access point a new cell took stops it (DRT-1231).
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
set tech [[ord::get_db] getTech]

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
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose

set drc_report $report_dir/eco_drc.rpt
file delete $drc_report
set detail_args [list -output_drc $drc_report -verbose 1]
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
    switch $op {
      0 { puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { puts $out [list point {*}[$decoder getPoint]] }
      5 { puts $out [list point {*}[$decoder getPoint_ext]] }
      6 { puts $out [list via [[$decoder getVia] getName]] }
      7 { puts $out [list techvia [[$decoder getTechVia] getName]] }
      8 {
        set id [$decoder getJunctionId]
        puts $out [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      }
      default { error "eco route: wire operation $op on $name is not carried over" }
    }
  }
}
close $out
