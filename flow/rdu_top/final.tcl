source flow/common/load.tcl
foreach lib $libs(FF) {
  read_liberty $lib
}
read_liberty $slice_lib(SS)
read_liberty $slice_lib(FF)
set mode [sta::cmd_mode_name]
define_scene SS -mode $mode -liberty [concat $libs(SS) [list $sram_lib $slice_lib(SS)]]
define_scene FF -mode $mode -liberty [concat $libs(FF) [list $sram_lib $slice_lib(FF)]]

read_db $build_dir/6_eco.odb
set block [ord::get_db_block]

# late clock leaves on the routed parasitics (the ECO's swaps keep every
# footprint, so the extracted file of the routed database still holds)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach scene {SS FF} {
  read_spef -corner $scene $build_dir/6_route.spef
}
source flow/rdu_top/clock_leaves.tcl

# filler in every gap of every row, the taps stay where they are
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# views; the router's patches go when parasitics are extracted, so they are written first
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $build_dir/6_final.v

# timing at each corner with extracted parasitics, each slice through its own view
define_process_corner -ext_model_index 0 X
# extract_parasitics alone leaves the timer without them, as the slice's
# views showed: this summary read SS hold -51.9 ps on eco_top_3's database,
# where sign-off read +1.1 ps at FF (signoff_top_6); the extracted file is
# written and read back for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {SS FF} {
  read_spef -corner $scene $build_dir/6_final.spef
}
set report [open $report_dir/final_summary.txt w]
foreach scene {SS FF} {
  puts $report [format "%s: worst setup slack %.1f ps, total negative setup slack %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $report
foreach scene {SS FF} {
  tee -append -file $report_dir/final_summary.txt [list report_clock_skew -setup -scenes $scene]
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
tee -file $report_dir/final_area.txt {report_design_area}
puts [exec cat $report_dir/final_summary.txt]
