source flow/common/load.tcl

# fast corner beside the slow one, each with its own slice view
foreach lib $libs(FF) {
  read_liberty $lib
}
read_liberty $slice_lib(SS)
read_liberty $slice_lib(FF)
set mode [sta::cmd_mode_name]
define_scene SS -mode $mode -liberty [concat $libs(SS) [list $sram_lib $slice_lib(SS)]]
define_scene FF -mode $mode -liberty [concat $libs(FF) [list $sram_lib $slice_lib(FF)]]

read_db $build_dir/4_place.odb
read_constraints
set_layers
set_dont_use $dont_use_cells
source flow/rdu_top/hold.tcl
set block [ord::get_db_block]

source flow/rdu_top/clock.tcl

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# the paths as the tree leaves them, before any repair
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/cts_tree_setup_paths.txt
puts [format "cts: after the tree, worst setup slack %.1f ps at SS" [sta::worst_slack -max -scene SS]]

# setup on the worst paths, then hold at both corners; a repair over every
# failing endpoint made no move in its first ten minutes in two runs
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 20
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_hold -hold_margin 0
puts "cts: hold cells by master: [hold_cell_masters]"
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# hold buffers against the standard cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold_paths.txt
set report [open $report_dir/cts_summary.txt w]
foreach scene {SS FF} {
  puts $report [format "%s: worst setup slack %.1f ps, total negative setup slack %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts $report [format "hold buffers %d, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report
puts [exec cat $report_dir/cts_summary.txt]

write_db $build_dir/5_cts.odb
