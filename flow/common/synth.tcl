yosys -import

set block_name $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
source flow/common/platform.tcl
source flow/$block_name/setup.tcl

# cells as black boxes
read_liberty -lib {*}$libs(SS) $sram_lib

# rtl, as the Makefile lists it
set rtl_files $::env(FLOW_RTL)
set slang_args [list --top $design_name --ignore-assertions --keep-hierarchy]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_name

# slang hands a black box's local parameters to its instances, which a
# hardened block cannot take
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\([A-Za-z_0-9]+)} $dump] {
    setparam -unset $name t:$module
  }
}

# synchronizers stay modules until their flops are named, because the second
# stage would otherwise take the name of the net that it drives, and scan
# insertion finds them by name
setattr -mod -set keep_hierarchy 1 rdu_sync*

# memories flop by flop ahead of generic synthesis, when the setup asks for
# it: otherwise synthesis shares the ports of a memory whose words are all
# read and written in one cycle, and maps its words in wide pairs, so that the
# flops of sixteen 256-bit words took the names of two 2,048-bit words and
# sign-off's rtl check found no partner for 1,792 of them (signoff_top_3)
if {[info exists synth_memories_as_words] && $synth_memories_as_words} {
  yosys proc
  opt_clean
  memory_collect
  memory_map
}

# generic synthesis
synth -top $design_name -flatten -noabc
opt -purge

# register names for equivalence and scan exclusion
splitnets
yosys rename -wire t:*DFF*

# flops map to DFFHQN, the only flop with a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_primary {*}$dont_use_args
opt
setundef -zero

# gate mapping for the clock period
set period_ps [expr {round($clock_period_ns * 1000)}]
set abc_script $build_dir/abc.script
set script [open $abc_script w]
puts $script "&get -n; &st; &dch; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf; &put"
puts $script "buffer -c; topo; stime -c; upsize -c; dnsize -c"
close $script
set constraints $build_dir/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell [lindex $min_buffer 0]"
puts $constr "set_load 3.9"
close $constr
set liberty_args {}
foreach lib $libs(SS) {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps

# synchronizers join the flat netlist under their instance names
setattr -mod -unset keep_hierarchy rdu_sync*
flatten
splitnets
opt_clean -purge

# tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# reports and netlist
tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# counts for the sizing rule, standard cells without SRAMs and blocks
set summary [open $build_dir/synth_counts.txt w]
foreach {label selection} {
  standard_cells t:*_ASAP7_75t_*
  buffers t:BUF*_ASAP7_75t_*
  ties t:TIE*_ASAP7_75t_*
  flops t:DFF*_ASAP7_75t_*
  slvt t:*_ASAP7_75t_SL
  lvt t:*_ASAP7_75t_L
  rvt t:*_ASAP7_75t_R
  srams t:fakeregfile_128x64
  blocks t:rdu_slice
} {
  set found [string trim [tee -q -s result.string select -list {*}$selection]]
  set count($label) [expr {$found eq "" ? 0 : [llength [split $found "\n"]]}]
  puts $summary "$label $count($label)"
}
puts $summary "logic_cells [expr {$count(standard_cells) - $count(buffers) - $count(ties)}]"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $count(slvt) / max(1, $count(standard_cells))}]]
close $summary
