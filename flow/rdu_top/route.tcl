source flow/common/load.tcl
read_db $build_dir/6_groute.odb
set_layers

# detailed route
set drc_report $report_dir/route_drc.rpt
file delete $drc_report
# the router stops after route_passes passes when the setup gives them; a
# route that ends with violations is still written, and stops the flow only
# when the setup does not keep it (route_keep_violations)
set detail_args [list -output_drc $drc_report -verbose 1]
if {[info exists route_passes]} {
  lappend detail_args -droute_end_iter $route_passes
}
tee -variable detail_log [list detailed_route {*}$detail_args]
if {![file exists $drc_report]} {
  error "route: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]

set lengths [regexp -all -inline {Total wire length = ([0-9.]+) um} $detail_log]
set via_counts [regexp -all -inline {Total number of vias = (\d+)} $detail_log]
if {[llength $lengths] == 0 || [llength $via_counts] == 0} {
  error "route: no wire length or via count in the router's summary"
}
set report [open $report_dir/route_summary.txt w]
puts $report [exec cat $report_dir/groute_summary.txt]
puts $report "wire length [lindex $lengths end] um, vias [lindex $via_counts end]"
puts $report "router violations $violations"
close $report
puts [exec cat $report_dir/route_summary.txt]

write_db $build_dir/6_route.odb
if {$violations > 0} {
  if {[info exists route_keep_violations] && $route_keep_violations} {
    puts "route: $violations violations kept, see $drc_report; sign-off's routing and drc checks report them"
  } else {
    error "route: $violations violations, see $drc_report"
  }
}
