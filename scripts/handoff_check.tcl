set task $::env(CHECK_TASK)
set folder $::env(CHECK_FOLDER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

proc result {name passed detail} {
  puts "check: $name [expr {$passed ? "ok" : "FAIL"}] $detail"
}

# messages of a command, kept from the log
proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $error"
  }
  return [regexp -all -inline -line -nocase {^.*(warning|error).*$} $text]
}

# the clock gates' arcs without their enable condition, as the views were timed
proc kit_libs {corner} {
  global lib_dir
  set found {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend found {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
    lappend found $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return [concat $found [list $lib_dir/fakeregfile_128x64.lib]]
}

# port names of a Liberty cell or of the linked design, buses by bit
proc lib_cell_ports {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend names [$port bus_name]
    }
  }
  $ports finish
  return [lsort $names]
}

if {$task eq "views"} {
  # LEF of the kit, the slice and the top, and every delivered Liberty
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $lef_dir/fakeregfile_128x64.lef $folder/rdu_slice/rdu_slice.lef $folder/rdu_top/rdu_top.lef
  foreach lef $lefs {
    set messages [quietly [list read_lef $lef]]
    result "lef [file tail $lef]" [expr {[llength $messages] == 0}] [lindex $messages 0]
  }
  foreach block {rdu_slice rdu_top} {
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
      result "lef $block" 0 "no macro $block"
      continue
    }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1
          }
        }
      } else {
        lappend signals [$mterm getName]
      }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      dict set obstructed [[$box getTechLayer] getName] 1
    }
    set size [format "%.3f x %.3f" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    puts "check: size $block $size"
    foreach name $signals {
      puts "check: pin $block $name"
    }
    dict for {name layers} $supplies {
      puts "check: supply $block $name [join [lsort [dict keys $layers]]]"
      puts "check: pin $block $name"
    }
    puts "check: obstructed $block [join [lsort [dict keys $obstructed]]]"
  }
  foreach block {rdu_slice rdu_top} {
    foreach corner {SS TT FF} {
      set path $folder/$block/${block}_$corner.lib
      set messages [quietly [list read_liberty $path]]
      set library [sta::find_liberty ${block}_$corner]
      if {[llength $messages] || $library eq "NULL"} {
        result "liberty [file tail $path]" 0 "[lindex $messages 0]"
        continue
      }
      set cell [$library find_liberty_cell $block]
      if {$cell eq "NULL"} {
        result "liberty [file tail $path]" 0 "no cell $block"
        continue
      }
      result "liberty [file tail $path]" 1 "cell $block"
      foreach name [lib_cell_ports $cell] {
        puts "check: libpin ${block}_$corner $name"
      }
    }
  }
  puts "check: done"
  exit
}

suppress_msg 1212
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set netlist $folder/$level/$level.v
foreach lib [kit_libs $corner] {
  read_liberty $lib
}

if {$task eq "netlist"} {
  # the whole netlist, the slice module included, with no block view
  set messages [quietly [list read_verilog $netlist]]
  lappend messages {*}[quietly [list link_design $level]]
  set slices [llength [get_cells -quiet -hierarchical -filter "ref_name == rdu_slice"]]
  result "netlist [file tail $netlist] whole" [expr {[llength $messages] == 0}] "[lindex $messages 0]"
  puts "check: instances [llength [get_cells -hierarchical *]] slices $slices"
  puts "check: done"
  exit
}

# timing: the netlist with the slices through their delivered view, one SDC
set mode $::env(CHECK_MODE)
if {$level eq "rdu_top"} {
  read_liberty $folder/rdu_slice/rdu_slice_$corner.lib
}
set messages [quietly [list read_verilog $netlist]]
lappend messages {*}[quietly [list link_design $level]]
result "link $level $corner" [expr {[llength $messages] == 0}] "[lindex $messages 0]"
foreach port [get_ports *] {
  puts "check: port $level [get_full_name $port]"
}

set sdc $folder/$level/${level}_${mode}_$corner.sdc
set messages [quietly [list read_sdc $sdc]]
result "sdc [file tail $sdc] read" [expr {[llength $messages] == 0}] "[llength $messages] messages, first: [lindex $messages 0]"

# clocks, loops and generated clocks must be clean; an input without a delay
# or an endpoint without a clock passes only where a set_max_delay bounds it
set messages [quietly {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}]
result "sdc [file tail $sdc] clocks" [expr {[llength $messages] == 0}] "[lindex $messages 0]"
sta::redirect_string_begin
check_setup -verbose -no_input_delay -unconstrained_endpoints
set listed [sta::redirect_string_end]
set unbounded {}
foreach line [split $listed "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq "" || [get_property $object slack_max] eq "INF"} {
    lappend unbounded $name
  }
}
result "sdc [file tail $sdc] bounded" [expr {[llength $unbounded] == 0}] "[llength $unbounded] unbounded: [lrange $unbounded 0 4]"

# every port: a clock, a constant or a timed port
set unconstrained {}
foreach port [get_ports *] {
  if {[get_property $port slack_max] eq "INF"} {
    lappend unconstrained [get_full_name $port]
  }
}
result "sdc [file tail $sdc] ports" [expr {[llength $unconstrained] == 0}] "[llength [get_ports *]] ports, [llength $unconstrained] unconstrained: [lrange $unconstrained 0 4]"
puts "check: done"
