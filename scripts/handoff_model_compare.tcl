suppress_msg 1212
set folder $::env(COMPARE_FOLDER)
set corner $::env(COMPARE_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $::env(COMPARE_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# the top as its own model in a wrapper, or its netlist with its parasitics
if {$::env(COMPARE_KIND) eq "model"} {
  read_liberty $folder/rdu_top/rdu_top_$corner.lib
  read_verilog $::env(COMPARE_WRAPPER)
  link_design rdu_wrapper
} else {
  read_liberty $folder/rdu_slice/rdu_slice_$corner.lib
  read_verilog $folder/rdu_top/rdu_top.v
  link_design rdu_top
}
read_sdc $folder/rdu_top/rdu_top_func_$corner.sdc
if {$::env(COMPARE_KIND) ne "model"} {
  read_spef $folder/rdu_top/rdu_top.spef
}

# worst slack of each port group
proc worst {direction side ports} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
foreach group {link_data link_valid link_peer link_last grad_data grad_valid out_ready psel paddr pwdata scan_in} {
  foreach side {max min} {
    puts "compare: in $group $side [worst from $side [get_ports $group*]]"
  }
}
foreach group {link_ready grad_ready out_data out_valid out_last prdata pready irq scan_out} {
  foreach side {max min} {
    puts "compare: out $group $side [worst to $side [get_ports $group*]]"
  }
}
