# the port budgets' reference register as the ECO stage picks it, and the
# hold of one gradient input at FF; REF_SCENES names the corners loaded and
# REF_ORDER (constraints_first or spef_first) the order of reading
source flow/common/load.tcl
foreach lib $libs(FF) { read_liberty $lib }
set extra(SS) {}
set extra(FF) {}
if {[info exists slice_lib]} {
  foreach scene {SS FF} {
    read_liberty $slice_lib($scene)
    set extra($scene) [list $slice_lib($scene)]
  }
}
set mode [sta::cmd_mode_name]
set scenes $::env(REF_SCENES)
foreach scene $scenes {
  define_scene $scene -mode $mode -liberty [concat $libs($scene) [list $sram_lib] $extra($scene)]
}
read_db $build_dir/6_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {$::env(REF_ORDER) eq "spef_first"} {
  foreach scene $scenes { read_spef -corner $scene $build_dir/6_route.spef }
  read_constraints
} else {
  read_constraints
  foreach scene $scenes { read_spef -corner $scene $build_dir/6_route.spef }
}
set_propagated_clock [all_clocks]
puts "REF [array get ::clock_arrival::chosen]"
report_checks -path_delay min -through [get_ports {grad_data[246]}] -format full_clock_expanded -digits 1
