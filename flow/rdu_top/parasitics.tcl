source flow/common/load.tcl

# the route stage's scenes: both corners, each with its own slice view
foreach lib $libs(FF) {
  read_liberty $lib
}
read_liberty $slice_lib(SS)
read_liberty $slice_lib(FF)
set mode [sta::cmd_mode_name]
define_scene SS -mode $mode -liberty [concat $libs(SS) [list $sram_lib $slice_lib(SS)]]
define_scene FF -mode $mode -liberty [concat $libs(FF) [list $sram_lib $slice_lib(FF)]]

# estimate: the database that the detailed router starts from, with the
# global route's parasitics as route.tcl makes them; extracted: the routed
# database with its extraction
set source $::env(PARASITICS_SOURCE)
set out_dir $::env(PARASITICS_OUT)
file mkdir $out_dir
if {$source in {estimate lengths}} {
  read_db $build_dir/6_groute.odb
} elseif {$source eq "extracted"} {
  read_db $build_dir/6_route.odb
} else {
  error "parasitics: source '$source' is not estimate, lengths or extracted"
}
set ::clock_tree_built 1
read_constraints
set_layers

# the estimator's own wire length by layer, pin access included: one
# estimate a layer with 1 fF/um on it and next to nothing on the others, so
# that each net's capacitance in lengths_<layer>.spef is its length there
if {$source eq "lengths"} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  foreach layer $layers {
    foreach other $layers {
      set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
    }
    estimate_parasitics -global_routing -spef_file $out_dir/lengths_$layer.spef
    file delete $out_dir/lengths_${layer}_FF.spef
  }
  exit
}

# the global route comes back from the database (read_guides would replace
# it with the guides, from which no parasitics are estimated); the estimate
# takes the platform's layer values or the project's (route_parasitics.tcl)
set method [expr {[info exists ::env(PARASITICS_METHOD)] ? $::env(PARASITICS_METHOD) : "platform"}]
if {$source eq "estimate" && $method eq "platform"} {
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
} elseif {$source eq "estimate" && $method eq "project"} {
  set route_parasitics_dir $out_dir
  source flow/rdu_top/route_parasitics.tcl
  estimate_route_parasitics
} elseif {$source eq "estimate"} {
  error "parasitics: method '$method' is neither platform nor project"
} else {
  foreach scene {SS FF} {
    read_spef -corner $scene $build_dir/6_route.spef
  }
}

# port budgets against the clock arrival on these parasitics, as route.tcl
# takes them after the balance and sign-off on its extraction
read_constraints
set summary [open $out_dir/${source}_summary.txt w]
foreach scene {SS FF} {
  puts $summary [format "%s setup %.2f tns %.2f hold %.2f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $summary

# every driver with a load has parasitics, or the comparison stops
report_parasitic_annotation -report_unannotated > $out_dir/${source}_annotation.txt
set annotation [exec cat $out_dir/${source}_annotation.txt]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  error "parasitics: no annotation summary in $out_dir/${source}_annotation.txt"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] == 0} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "parasitics: [llength $loaded] drivers with loads and no parasitics, first [lindex $loaded 0]"
}

# clock arrival at every pin of the clock nets, both corners
set block [ord::get_db_block]
set arrivals [open $out_dir/${source}_clock.txt w]
sta::worst_slack -max
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set name [$iterm getName /]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock [dict keys $found] {
      set times [dict get $found $clock]
      if {![dict exists $times SS] || ![dict exists $times FF]} continue
      puts $arrivals [format "%s %s %s %s %.2f %.2f" [$net getName] $name [expr {[$iterm isOutputSignal] ? "out" : "in"}] \
        $clock [sta::time_sta_ui [dict get $times SS]] [sta::time_sta_ui [dict get $times FF]]]
    }
  }
}
close $arrivals

# the balance as clock_balance.tcl measures it: the top's registers against
# the slices' taps plus the view's tap-to-register latency
source flow/rdu_top/slice_view.tcl
set balance [open $out_dir/${source}_balance.txt w]
foreach corner {SS FF} {
  set taps [lmap tap [slice_taps] {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $tap] vertices] 0] rise]
    sta::time_sta_ui [dict get $found clk $corner]
  }]
  lassign [slice_view_latency $corner] slice_mean slice_min slice_max
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set tap_mean [expr {[tcl::mathop::+ {*}$taps] / double([llength $taps])}]
  set top_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts $balance [format "%s top_mean %.2f top_min %.2f top_max %.2f registers %d tap_mean %.2f tap_slew %.2f view_mean %.2f slice_mean %.2f taps %s" \
    $corner $top_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] \
    $tap_mean $::slice_view_slew($corner) $slice_mean [expr {$tap_mean + $slice_mean}] [join [lmap t $taps {format %.2f $t}] ,]]
}
close $balance

# hold at FF and setup at SS, endpoint by endpoint, on the port and station paths
set slice_cells [get_cells -filter "ref_name == $slice_master"]
set slice_inputs [get_pins -of_objects $slice_cells -filter "direction == input && name != clk"]
set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
set inputs [all_inputs -no_clocks]
foreach {group selection} [list all {} ports [list -from $inputs] to_slices [list -to $slice_inputs] from_slices [list -through $slice_outputs]] {
  foreach {scene side} {FF min SS max} {
    report_checks -path_delay $side -scene $scene {*}$selection -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 2 > $out_dir/${source}_${group}_${scene}_${side}.txt
  }
}
