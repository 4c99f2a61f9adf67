set check_name flat_timing
source scripts/check_common.tcl

set work [check_env CHECK_WORK build/checks/flat_timing]
set modes [check_env CHECK_MODES "func shift"]
set corners [check_env CHECK_CORNERS "SS TT FF"]
set trial [check_env CHECK_TRIAL 0]
set slice_master rdu_slice
set skew_limit 100.0
set insertion_limit 595.0
set spread_limit 15.0

# one mode at one corner: both levels linked flat, each with its own parasitics
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode corner
  suppress_msg 1212
  foreach lib [concat $libs($corner) [list $sram_lib]] {
    if {[regexp {/(asap7sc7p5t_SEQ_[A-Z]+_[A-Z]+_nldm_\d+\.lib)$} $lib -> name]} {
      set lib [check_env CHECK_LIBERTY_DIR]/$name
    }
    read_liberty $lib
  }
  read_verilog [check_env CHECK_TOP_NETLIST]
  read_verilog [check_env CHECK_SLICE_NETLIST]
  link_design -no_black_boxes rdu_top

  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $slice_master} {
      lappend slices [get_full_name $cell]
    }
  }
  if {[llength $slices] != 4} {
    error "[llength $slices] instances of $slice_master, four expected"
  }
  read_spef [string map [list %CORNER% $corner] [check_env CHECK_TOP_SPEF]]
  foreach slice $slices {
    read_spef -path $slice [string map [list %CORNER% $corner] [check_env CHECK_SLICE_SPEF]]
  }
  # drivers without parasitics, less those whose net has no load (unused inputs, tie
  # and dummy load cells); a name that can't be looked up again counts as unannotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation summary"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 1} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      lappend unannotated $name
      continue
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend unannotated $name
    }
  }
  puts "result unannotated [llength $unannotated] [lrange $unannotated 0 3]"

  # the top's port budgets count from the mean clock arrival at the top's own
  # registers, as in the top's sign-off, where the slices are hard macros, and in
  # the delivered constraints; flat, the slices' registers would join that mean
  # and move the reference, so they are hidden from the helper while the
  # constraints are read (CHECK_REFERENCE=all keeps them, for comparison)
  set reference_level [check_env CHECK_REFERENCE top]
  if {$reference_level eq "top"} {
    set ::slice_prefixes [lmap slice $slices {string cat $slice /}]
    set ::hidden_registers 0
    rename ::sta::all_registers ::sta::all_registers_of_both_levels
    proc ::sta::all_registers {args} {
      set kept {}
      foreach object [::sta::all_registers_of_both_levels {*}$args] {
        set name [sta::get_full_name $object]
        set inside 0
        foreach prefix $::slice_prefixes {
          if {[string first $prefix $name] == 0} {
            set inside 1
            break
          }
        }
        if {$inside} {
          incr ::hidden_registers
        } else {
          lappend kept $object
        }
      }
      return $kept
    }
  } elseif {$reference_level ne "all"} {
    error "CHECK_REFERENCE is top or all, not $reference_level"
  }
  set ::clock_tree_built 1
  read_sdc constraints/rdu_top_$mode.sdc
  set_propagated_clock [all_clocks]
  if {$reference_level eq "top"} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_of_both_levels ::sta::all_registers
    if {$::hidden_registers == 0} {
      error "no slice register was left out of the mean clock arrival"
    }
  }
  foreach clock {clk pclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "[llength $chosen] reference registers for $clock, one expected"
    }
    set pin [lindex [split [lindex $chosen 0] ,] 1]
    set inside [expr {[lsearch -exact $slices [lindex [split $pin /] 0]] >= 0}]
    puts "result reference_$clock $reference_level $inside $pin"
  }

  # the SRAMs sit in the slices, whose own constraints derate their typical-only
  # view by 10 %; the top's constraints never see them, so the derate is repeated here
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained_report [sta::redirect_string_end]
  set unconstrained 0
  if {[string trim $unconstrained_report] ne "" &&
      ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained]} {
    error "unparsed check_setup report: [lindex [split [string trim $unconstrained_report] \n] 0]"
  }

  # the reset synchronizers' first stages are reached only from the reset
  # ports, whose bound is the constraints' set_max_delay, which needs no
  # input delay and leaves those endpoints without a clocked check here
  proc fanin_starts {pin_name depth} {
    if {$depth > 8} {
      return [list deep]
    }
    set starts {}
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend starts port:[get_full_name $port]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^TIE(HI|LO)} $master]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        lappend starts register
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend starts {*}[fanin_starts [get_full_name $input] [expr {$depth + 1}]]
      }
    }
    return [lsort -unique $starts]
  }
  set reset_ports {port:rst_n port:presetn}
  set counted {}
  foreach line [lrange [split [string trim $unconstrained_report] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [llength [get_pins -quiet $name]] != 1} {
      lappend counted $name
      continue
    }
    set starts [fanin_starts $name 0]
    if {[llength $starts] == 0 || [llength [lmap start $starts {expr {$start in $reset_ports ? [continue] : $start}}]] > 0} {
      lappend counted $name
    }
  }
  if {[llength [lrange [split [string trim $unconstrained_report] "\n"] 1 end]] != $unconstrained} {
    error "check_setup listed a different number of endpoints than it counted"
  }
  puts "result unconstrained [llength $counted] [lrange $counted 0 2]"

  foreach side {max min} {
    puts [format "result %s_wns %.1f" $side [sta::worst_slack -$side]]
    puts [format "result %s_tns %.1f" $side [sta::total_negative_slack -$side]]
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(CHECK_REPORT)_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(CHECK_REPORT)_hold.txt

  # clock arrival at every flip-flop of both levels, and at each slice's tap, taken
  # midway between the early and the late arrival so that the 5 % derates cancel
  proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set found {}
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend found [[$paths next] arrival]
      }
      $paths finish
      if {[llength $found] == 0} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      lappend times [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }

  if {$mode eq "func"} {
    set arrivals {}
    set level_arrivals [dict create top {} slices {}]
    set worst_pin ""
    set latest 0.0
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
      if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set arrival [clock_arrival $pin]
      lappend arrivals $arrival
      set level [expr {[lsearch -exact $slices [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "slices" : "top"}]
      dict lappend level_arrivals $level $arrival
      if {$arrival > $latest} {
        set latest $arrival
        set worst_pin [get_full_name $pin]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no flip-flop on clk"
    }
    set arrivals [lsort -real $arrivals]
    puts [format "result registers %d" [llength $arrivals]]
    puts [format "result insertion %.1f %s" [lindex $arrivals end] $worst_pin]
    puts [format "result skew %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    dict for {level values} $level_arrivals {
      if {[llength $values] > 0} {
        puts [format "result %s_arrival %.1f %.1f %.1f" $level [tcl::mathfunc::min {*}$values] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
      }
    }

    # a tap is the slice's clock port; its first cells inside the slice stand for it
    foreach slice $slices {
      set first ""
      foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set arrival [clock_arrival $pin]
        if {$first eq "" || $arrival < $first} {
          set first $arrival
          set first_pin [get_full_name $pin]
        }
      }
      if {$first eq ""} {
        error "the clock port of $slice feeds no cell"
      }
      puts [format "result tap %s %.1f %s" $slice $first $first_pin]
    }
  }
  puts "result end"
  exit 0
}

# inputs: the signed-off layouts, or placed databases with estimated parasitics for a trial
file mkdir $work
set sessions_dir $work/[expr {$trial ? "trial" : "final"}]
file mkdir $sessions_dir
proc latest_database {level} {
  foreach stage {6_final 5_cts 4_place} {
    if {[file exists build/$level/$stage.odb]} {
      return build/$level/$stage.odb
    }
  }
  check_fail "build/$level holds no placed database"
}

if {$trial} {
  set levels [list rdu_top [check_env CHECK_TOP_DB [latest_database rdu_top]] \
    rdu_slice [check_env CHECK_SLICE_DB [latest_database rdu_slice]]]
  foreach {level database} $levels {
    require_file $database
    set ::env(CHECK_BLOCK) $level
    set ::env(CHECK_DB) $database
    set ::env(CHECK_OUT) $sessions_dir/$level
    set ::env(CHECK_BLOCK_LIBS) [expr {$level eq "rdu_top" ? [check_env CHECK_SLICE_LIB build/rdu_slice_abstract/rdu_slice_SS.lib] : ""}]
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit scripts/flat_timing_trial.tcl 2>@1} output]} {
      puts $output
      check_fail "the trial netlist and parasitics of $level could not be written"
    }
    puts [lindex [split [string trim $output] "\n"] end]
  }
  set ::env(CHECK_TOP_NETLIST) $sessions_dir/rdu_top.v
  set ::env(CHECK_SLICE_NETLIST) $sessions_dir/rdu_slice.v
  set ::env(CHECK_TOP_SPEF) $sessions_dir/rdu_top.spef
  set ::env(CHECK_SLICE_SPEF) $sessions_dir/rdu_slice.spef
  puts "flat_timing: TRIAL on placed databases with estimated parasitics, not a sign-off figure"
} else {
  set ::env(CHECK_TOP_NETLIST) [check_env CHECK_TOP_NETLIST build/signoff/rdu_top/layout/final.v]
  set ::env(CHECK_SLICE_NETLIST) [check_env CHECK_SLICE_NETLIST build/signoff/rdu_slice/layout/final.v]
  set ::env(CHECK_TOP_SPEF) [check_env CHECK_TOP_SPEF build/signoff/rdu_top/parasitics/%CORNER%.spef]
  set ::env(CHECK_SLICE_SPEF) [check_env CHECK_SLICE_SPEF build/signoff/rdu_slice/parasitics/%CORNER%.spef]
}
set missing {}
foreach name {CHECK_TOP_NETLIST CHECK_SLICE_NETLIST CHECK_TOP_SPEF CHECK_SLICE_SPEF} {
  foreach corner $corners {
    set path [string map [list %CORNER% $corner] $::env($name)]
    if {![file exists $path] && [lsearch -exact $missing $path] < 0} {
      lappend missing $path
    }
  }
}
foreach mode $modes {
  if {![file exists constraints/rdu_top_$mode.sdc]} {
    lappend missing constraints/rdu_top_$mode.sdc
  }
}
if {[llength $missing] > 0} {
  foreach path $missing {
    puts "flat_timing: missing $path"
  }
  check_fail "[llength $missing] inputs missing; the routed levels and their extracted parasitics are needed (CHECK_TRIAL=1 runs on placed databases)"
}

# the kit's clock gates pass a rising edge only under an enable condition,
# which the shift mode's case analysis turns off, so every register behind a
# gate went untimed in that mode; the sessions read copies of the sequential
# libraries without the condition, as the hand-off's sessions do
set liberty_dir $work/liberty
file mkdir $liberty_dir
set ::env(CHECK_LIBERTY_DIR) $liberty_dir
foreach corner $corners {
  foreach lib $libs($corner) {
    if {[regexp {/(asap7sc7p5t_SEQ_[A-Z]+_[A-Z]+_nldm_\d+\.lib)$} $lib -> name]} {
      if {[catch {exec python3 scripts/icg_lib_without_condition.py $lib $liberty_dir/$name} message]} {
        check_fail "no copy of $name without the clock gates' condition: $message"
      }
    }
  }
}

# sessions, a few at a time
set jobs [check_env CHECK_JOBS 3]
set pending {}
foreach mode $modes {
  foreach corner $corners {
    lappend pending [list $mode $corner]
  }
}
set results [dict create]
set taps [dict create]
while {[llength $pending] > 0} {
  set running {}
  foreach session [lrange $pending 0 [expr {$jobs - 1}]] {
    lassign $session mode corner
    set ::env(CHECK_SESSION) $session
    set ::env(CHECK_REPORT) $sessions_dir/${mode}_$corner
    lappend running $session [open "|sta -no_init -threads 1 -exit [info script] 2>@1" r]
  }
  set pending [lrange $pending $jobs end]
  foreach {session channel} $running {
    lassign $session mode corner
    set output [read $channel]
    set status [catch {close $channel}]
    set log [open $sessions_dir/${mode}_$corner.log w]
    puts $log $output
    close $log
    if {$status || ![regexp -line {^result end$} $output]} {
      puts [join [lrange [split [string trim $output] "\n"] end-5 end] "\n"]
      check_fail "the session for $mode at $corner failed, see $sessions_dir/${mode}_$corner.log"
    }
    foreach line [split $output "\n"] {
      if {[regexp {^result tap (.*)$} $line -> value]} {
        dict lappend taps $mode,$corner $value
      } elseif {[regexp {^result (\S+) (.*)$} $line -> key value]} {
        dict set results $mode $corner $key $value
      }
    }
  }
}
unset ::env(CHECK_SESSION)

# slack in every mode and corner
foreach mode $modes {
  foreach corner $corners {
    set values [dict get $results $mode $corner]
    set names [lassign [dict get $values unannotated] unannotated]
    set detail "$unannotated loaded drivers without parasitics"
    if {$unannotated > 0} {
      append detail ", such as [join $names {, }]"
    }
    if {!$trial} {
      verdict "$mode $corner parasitics" [expr {$unannotated == 0}] $detail
    } elseif {$unannotated > 0} {
      puts "flat_timing: $mode $corner: $detail, in the trial"
    }
    set names [lassign [dict get $values unconstrained] unconstrained]
    verdict "$mode $corner constrained" [expr {$unconstrained == 0}] \
      "$unconstrained unconstrained endpoints[expr {$unconstrained > 0 ? ", such as [join $names]" : ""}]"
    foreach clock {clk pclk} {
      lassign [dict get $values reference_$clock] level inside pin
      verdict "$mode $corner $clock reference" [expr {$level eq "top" && !$inside}] \
        "budgets count from $pin, nearest the mean of [expr {$level eq "top" ? "the top's registers" : "both levels' registers"}]"
    }
    foreach {side name} {max setup min hold} {
      set wns [dict get $values ${side}_wns]
      set tns [dict get $values ${side}_tns]
      verdict "$mode $corner $name" [expr {$wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
    }
  }
}

# the clock through the hierarchy, at every corner, and the tap spread at SS
if {[lsearch -exact $modes func] >= 0} {
  foreach corner $corners {
    set values [dict get $results func $corner]
    lassign [dict get $values insertion] insertion insertion_pin
    set skew [dict get $values skew]
    verdict "clock $corner insertion" [expr {$insertion <= $insertion_limit}] \
      [format "%.1f ps at %s, at most %.0f ps, over %d flip-flops" $insertion $insertion_pin $insertion_limit \
        [dict get $values registers]]
    verdict "clock $corner skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, at most %.0f ps" $skew $skew_limit]
    foreach level {top slices} {
      if {[dict exists $values ${level}_arrival]} {
        lassign [dict get $values ${level}_arrival] low mean high
        puts [format "flat_timing: clock %s %-6s flip-flops from %.1f to %.1f ps, mean %.1f ps" $corner $level $low $high $mean]
      }
    }
  }
  if {[lsearch -exact $corners SS] < 0} {
    check_fail "the tap spread is judged at SS, which was not run"
  }
  set arrivals {}
  set detail {}
  foreach tap [expr {[dict exists $taps func,SS] ? [dict get $taps func,SS] : {}}] {
    lassign $tap slice arrival pin
    lappend arrivals $arrival
    lappend detail "$slice $arrival"
  }
  if {[llength $arrivals] != 4} {
    check_fail "[llength $arrivals] slice taps timed, four expected"
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  verdict "tap spread SS" [expr {$spread <= $spread_limit}] \
    [format "%.1f ps (%s), at most %.0f ps" $spread [join $detail {, }] $spread_limit]
}
if {$trial} {
  puts "flat_timing: TRIAL only, on placed databases with estimated parasitics"
}
check_done
