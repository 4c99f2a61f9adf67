set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# slice outline from its abstract, on the 8.64 um grid
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set grid [dbu $grid_pitch]
if {$slice_height % $grid != 0} {
  error "floorplan: slice height [microns $slice_height] um is not a multiple of $grid_pitch um"
}
foreach value [list $margin_y $margin_south $channel_height] {
  if {[dbu $value] % $grid != 0} {
    error "floorplan: $value um is not a multiple of $grid_pitch um"
  }
}

# die from the slices, the spine and the margins
set die_width [expr {2 * [dbu $margin_x] + 2 * $slice_width + [dbu $spine_width]}]
set die_height [expr {2 * $slice_height + [dbu $margin_south] + [dbu $margin_y] + [dbu $channel_height]}]
set row_height 0.27
initialize_floorplan -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 $row_height [microns $die_width] [microns [expr {$die_height - [dbu $row_height]}]]] \
  -site $place_site
source $platform_dir/openRoad/make_tracks.tcl

set spine_west [expr {[dbu $margin_x] + $slice_width}]
set spine_east [expr {$spine_west + [dbu $spine_width]}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
set lower_y [dbu $margin_south]
set upper_y [expr {$lower_y + $slice_height + [dbu $channel_height]}]
puts "floorplan: die [microns $die_width] x [microns $die_height] um, spine [microns $spine_west] to [microns $spine_east] um"

# slices, ports facing the spine
set placed {}
foreach place $slice_places {
  lassign $place name side level orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
    error "floorplan: no $slice_master instance $name"
  }
  set x [expr {$side eq "west" ? [dbu $margin_x] : $spine_east}]
  set y [expr {$level eq "lower" ? $lower_y : $upper_y}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend placed $name
  puts "floorplan: $name $side $level $orient at ([microns $x], [microns $y])"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "floorplan: [$inst getName] has no place"
  }
}

# plain channels and the east and west margins hold no cells and no rows
set keepouts [list \
  [list 0 [expr {$lower_y + $slice_height}] $spine_west $upper_y] \
  [list $spine_east [expr {$lower_y + $slice_height}] $die_width $upper_y] \
  [list 0 $lower_y [dbu $margin_x] [expr {$upper_y + $slice_height}]] \
  [list [expr {$die_width - [dbu $margin_x]}] $lower_y $die_width [expr {$upper_y + $slice_height}]]]

foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

proc cut_rows_in {box} {
  global block
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y1 || [$bounds yMax] <= $y0 || [$bounds xMin] >= $x1 || [$bounds xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set pieces [list [list [$bounds xMin] $x0] [list $x1 [$bounds xMax]]]
    odb::dbRow_destroy $row
    set count 0
    foreach piece $pieces {
      lassign $piece start end
      set start [expr {max($start, [$bounds xMin])}]
      set end [expr {min($end, [$bounds xMax])}]
      set sites [expr {($end - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_[incr count] $site $start $y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}
foreach box $keepouts {
  cut_rows_in $box
}

# taps, with the rows cut around the slices
lassign $slice_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins, on every other track of the pin layer, clear of the M5 straps
set layer [$tech findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set pin_tracks [$track_grid getGridX]
set strap_clear [expr {[$layer getSpacing] + [$layer getWidth]}]
set strap_spans {}
set strap_width [dbu [dict get $m5_strap width]]
set strap_pair [expr {2 * $strap_width + [dbu [dict get $m5_strap spacing]]}]
for {set centre [dbu [dict get $m5_strap offset]]} {$centre < $die_width} {incr centre [dbu [dict get $m5_strap pitch]]} {
  lappend strap_spans [list [expr {$centre - $strap_width / 2 - $strap_clear}] \
    [expr {$centre - $strap_width / 2 + $strap_pair + $strap_clear}]]
}

proc free_track {x} {
  foreach span $::strap_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# pins in the given order from a start x, eastward (direction 1) or westward
# (-1), on every step-th free track
proc edge_pins {pins edge start direction {step 0}} {
  global pin_tracks pin_step pin_layer pin_depth die_height
  if {$step == 0} {
    set step $pin_step
  }
  set y [expr {$edge eq "south" ? [dbu [expr {$pin_depth / 2}]] : $die_height - [dbu [expr {$pin_depth / 2}]]}]
  set index 0
  while {$index < [llength $pin_tracks] && [lindex $pin_tracks $index] < $start} {
    incr index
  }
  if {$direction < 0} {
    incr index -1
  }
  set last ""
  foreach pin $pins {
    while {$index >= 0 && $index < [llength $pin_tracks] && ![free_track [lindex $pin_tracks $index]]} {
      incr index $direction
    }
    if {$index < 0 || $index >= [llength $pin_tracks]} {
      error "floorplan: no track left for $pin on the $edge edge"
    }
    set x [lindex $pin_tracks $index]
    place_pin -pin_name $pin -layer $pin_layer -location [list [microns $x] [microns $y]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set last $x
    incr index [expr {$direction * $step}]
  }
  return $last
}

# pins on the west or east edge on the side pin layer, every other track
# from a start y northward
proc side_pins {pins edge start} {
  global side_pin_layer pin_depth die_width tech block
  set layer [$tech findLayer $side_pin_layer]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set x [expr {$edge eq "west" ? [dbu [expr {$pin_depth / 2}]] : $die_width - [dbu [expr {$pin_depth / 2}]]}]
  set index 0
  while {$index < [llength $tracks] && [lindex $tracks $index] < $start} {
    incr index
  }
  foreach pin $pins {
    if {$index >= [llength $tracks]} {
      error "floorplan: no track left for $pin on the $edge edge"
    }
    set y [lindex $tracks $index]
    place_pin -pin_name $pin -layer $side_pin_layer -location [list [microns $x] [microns $y]] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    incr index 2
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# link on the north edge, centred over the spine
set link_pins [concat link_valid link_last [bus link_peer 3] [bus link_data 256] link_ready]
set link_span [expr {[llength $link_pins] * $bus_pin_step * [dbu 0.048] * 9 / 8}]
set link_start [expr {$spine_centre - $link_span / 2}]
set link_end [edge_pins $link_pins north $link_start 1 $bus_pin_step]

# clock at the spine's centre on the south edge
set clock_layer [$tech findLayer $clock_pin_layer]
set clock_tracks [[$block findTrackGrid $clock_layer] getGridX]
set clock_x [lindex $clock_tracks 0]
foreach x $clock_tracks {
  if {abs($x - $spine_centre) < abs($clock_x - $spine_centre)} {
    set clock_x $x
  }
}
place_pin -pin_name clk -layer $clock_pin_layer -location [list [microns $clock_x] [microns [dbu [expr {$pin_depth / 2}]]]] \
  -pin_size [list 0.032 $pin_depth] -force_to_die_boundary

# local gradient west of the clock, reduced output east of it
set gap [dbu $clock_pin_gap]
set grad_pins [concat grad_ready grad_valid [lreverse [bus grad_data 256]]]
set grad_end [edge_pins $grad_pins south [expr {$clock_x - $gap}] -1 $bus_pin_step]
set out_pins [concat out_ready out_valid out_last [bus out_data 256]]
set out_end [edge_pins $out_pins south [expr {$clock_x + $gap}] 1 $bus_pin_step]

# apb and the resets from the west end, scan from the east end
set apb_pins [concat pclk psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr irq presetn rst_n]
set apb_end [edge_pins $apb_pins south [dbu 1.0] 1]

# a slice chain's port pair goes to the die edge nearest the slice's own scan
# pins: the south or north edge beside the bus pins, or the west or east edge
# in the channel between the lower and upper slice, so that the chain's
# functional-mode budget is not spent crossing the die
set channel_y [expr {$lower_y + $slice_height + [dbu $channel_height] / 2}]
set slice_scan [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$pin_x < $spine_centre ? "west" : "east"}]
    set distances [list [list south $pin_y] [list north [expr {$die_height - $pin_y}]] [list $side [expr {abs($pin_y - $channel_y)}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    dict lappend slice_scan $edge|$side $chain
  }
}
proc chain_pins {chains} {
  set pins {}
  foreach chain [lsort -integer -unique $chains] {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}
set slice_chains {}
set bus_ends [dict create south|west $grad_end south|east $out_end north|west $link_start north|east $link_end]
set group_ends [dict create]
dict for {key chains} $slice_scan {
  lassign [split $key |] edge side
  lappend slice_chains {*}$chains
  set pins [chain_pins $chains]
  if {$edge in {west east}} {
    side_pins $pins $edge [expr {$channel_y - [dbu 1.0]}]
  } else {
    set direction [expr {$side eq "west" ? -1 : 1}]
    set start [expr {[dict get $bus_ends $key] + $direction * [dbu 1.0]}]
    set group_end [edge_pins $pins $edge $start $direction]
    if {$edge eq "south" && ($group_end <= $apb_end + [dbu 1.0])} {
      error "floorplan: slice scan pins meet the apb pins on the south edge"
    }
    dict set group_ends $key $group_end
  }
  puts "floorplan: scan chains [lsort -integer -unique $chains] of the [string map {west west east east} $side] slices on the $edge edge"
}

# the top's own ports that the setup sends to the east edge's channel or to
# the north edge, east of the slices' pins there
set placed_top_pins {}
set east_channel_pins {}
foreach entry $top_chain_pins {
  lassign $entry pin edge
  lappend placed_top_pins $pin
  if {$edge eq "east"} {
    lappend east_channel_pins $pin
  } elseif {$edge eq "north"} {
    set start [expr {[dict exists $group_ends north|east] ? [dict get $group_ends north|east] : $link_end}]
    dict set group_ends north|east [edge_pins [list $pin] north [expr {$start + [dbu 1.0]}] 1]
  } else {
    error "floorplan: top chain pin $pin on $edge, not east or north"
  }
}
if {[llength $east_channel_pins] > 0} {
  side_pins $east_channel_pins east [expr {$channel_y + [dbu 1.0]}]
}
if {[llength $placed_top_pins] > 0} {
  puts "floorplan: [join $placed_top_pins {, }] on the east edge's channel or the north edge"
}

# scan controls and the rest of the top's own chains from the east end
set scan_pins [concat scan_en test_mode]
for {set chain 0} {$chain < 11} {incr chain} {
  if {$chain ni $slice_chains} {
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {$pin ni $placed_top_pins} {
        lappend scan_pins $pin
      }
    }
  }
}
set scan_end [edge_pins $scan_pins south [expr {$die_width - [dbu 1.0]}] -1]
if {$apb_end >= $grad_end || $out_end >= $scan_end} {
  error "floorplan: pin groups overlap on the south edge"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without a place, first [lindex $unplaced 0]"
}
puts "floorplan: link pins [microns [expr {$spine_centre - $link_span / 2}]] to [microns $link_end] um, grad to [microns $grad_end], out to [microns $out_end], clk at [microns $clock_x] um"

# spine stations: every register that meets a slice port, directly or through
# one inverter or buffer, is placed in the spine row nearest that port
proc is_flop {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc station_cells {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$iterm isInputSignal]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list $inst]
    }
    if {[is_repeater $inst]} {
      set source [driver_of [[$inst findITerm A] getNet]]
      if {$source ne "" && [is_flop [$source getInst]]} {
        return [list [$source getInst] $inst]
      }
    }
    return {}
  }
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$load eq $iterm || [$load isOutputSignal]} {
      continue
    }
    if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
      lappend cells $inst
    }
  }
  return $cells
}

set station_of [dict create]
set port_of [dict create]
foreach place $slice_places {
  lassign $place name side
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_|test_mode)} $port]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell [station_cells $iterm] {
      dict lappend station_of [$cell getName] $name
      dict set port_of [$cell getName] [list $side $pin_y $name/$port]
    }
  }
}

# a register that serves several slices stays with the placer
set shared {}
set stations {}
dict for {cell slices} $station_of {
  if {[llength [lsort -unique $slices]] > 1} {
    lappend shared "$cell ([join [lsort -unique $slices] {, }])"
  } else {
    lappend stations $cell
  }
}

# free sites by row, taps and endcaps taken
set rows {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds xMin] >= $spine_west && [$bounds xMax] <= $spine_east} {
    lappend rows [list [$bounds yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_near {y} {
  global rows
  set best 0
  set best_distance ""
  for {set k 0} {$k < [llength $rows]} {incr k} {
    set box [[lindex $rows $k 1] getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  return $best
}

proc overlaps {x0 x1 spans} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 1
    }
  }
  return 0
}

# first free place in a row from the slice side, or "" when the row is full
proc slot_in {row width side} {
  global taken
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  if {$side eq "west"} {
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $step} {
      if {![overlaps $x [expr {$x + $width}] $spans]} {
        return $x
      }
    }
  } else {
    for {set x [expr {[$box xMax] - $width}]} {$x >= [$box xMin]} {incr x -$step} {
      if {![overlaps $x [expr {$x + $width}] $spans]} {
        return $x
      }
    }
  }
  return ""
}

set row_count [llength $rows]
set worst 0
foreach cell [lsort $stations] {
  lassign [dict get $port_of $cell] side pin_y port
  set inst [$block findInst $cell]
  set width [[$inst getMaster] getWidth]
  set centre [row_near $pin_y]
  set done 0
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set k [expr {$centre + $offset}]
    if {$k < 0 || $k >= $row_count} continue
    set row [lindex $rows $k 1]
    set x [slot_in $row $width $side]
    if {$x eq ""} continue
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst station_port $port
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, abs($y - $pin_y))}]
    set done 1
    break
  }
  if {!$done} {
    error "floorplan: no room in the spine beside $port for $cell"
  }
}
puts "floorplan: [llength $stations] station cells placed beside their ports, at most [microns $worst] um off in y"
if {[llength $shared] > 0} {
  puts "floorplan: [llength $shared] registers serve several slices and are left to the placer: [join $shared {; }]"
}

# link control registers in the rows under the link pins, from the spine's centre outward
set link_control {}
foreach inst [$block getInsts] {
  foreach pattern $link_control_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend link_control $inst
      break
    }
  }
}
if {[llength $link_control] == 0} {
  error "floorplan: no cell matches the link control patterns"
}
set north_rows {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds xMin] <= $spine_centre && [$bounds xMax] >= $spine_centre && [$bounds yMin] >= $upper_y + $slice_height} {
    lappend north_rows [list [$bounds yMin] $row]
  }
}
set north_rows [lsort -integer -decreasing -index 0 $north_rows]
set row_index 0
set x_next [dict create]
# in name order: a list of database handles sorts by address, which differs
# from run to run, and so did these registers' places and the whole top's
# placement after them (make_signoff_7cb6e77 against make_signoff_31c16b4)
set link_control [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $link_control]
foreach inst $link_control {
  set width [[$inst getMaster] getWidth]
  set done 0
  while {!$done && $row_index < [llength $north_rows]} {
    set row [lindex $north_rows $row_index 1]
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set y [$box yMin]
    set x [expr {[dict exists $x_next $y] ? [dict get $x_next $y] : [$box xMin] + (($spine_centre - [$box xMin]) / $step) * $step}]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    while {$x + $width <= $spine_east && [overlaps $x [expr {$x + $width}] $spans]} {
      incr x $step
    }
    if {$x + $width > $spine_east} {
      incr row_index
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst released_after_placement 1
    dict lappend taken $y [list $x [expr {$x + $width}]]
    dict set x_next $y [expr {$x + $width}]
    set done 1
  }
  if {!$done} {
    error "floorplan: no room under the link pins for [$inst getName]"
  }
}
puts "floorplan: [llength $link_control] link control registers placed under the link pins"
