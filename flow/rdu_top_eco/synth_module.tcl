yosys -import

set build_dir $::env(FLOW_BUILD)
set module_name $::env(FLOW_MODULE)
source flow/common/platform.tcl
set clock_period_ns 1.0

read_liberty -lib {*}$libs(SS)
read_slang --top $module_name {*}$::env(FLOW_RTL)
hierarchy -check -top $module_name

# the mapping of flow/common/synth.tcl, on a module without flops
synth -top $module_name -flatten -noabc
opt -purge
splitnets

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
opt
setundef -zero

set period_ps [expr {round($clock_period_ns * 1000)}]
set abc_script $build_dir/$module_name.abc.script
set script [open $abc_script w]
puts $script "&get -n; &st; &dch; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf; &put"
puts $script "buffer -c; topo; stime -c; upsize -c; dnsize -c"
close $script
set constraints $build_dir/$module_name.abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell [lindex $min_buffer 0]"
puts $constr "set_load 3.9"
close $constr
set liberty_args {}
foreach lib $libs(SS) {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

tee -o $build_dir/$module_name.check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/$module_name.v
