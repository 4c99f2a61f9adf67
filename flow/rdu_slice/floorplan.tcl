set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# outline, with the core one row in from the north and south edges so that
# the outermost rails and their vias lie inside the die
set row_height 0.27
set outline [list 0 0 $slice_width $slice_height]
set core [list 0 $row_height $slice_width [expr {$slice_height - $row_height}]]
initialize_floorplan -die_area $outline -core_area $core -site $place_site
source $platform_dir/openRoad/make_tracks.tcl

# pins on the spine edge, on M4 tracks, outward from the clock tap
set m4_pitch 0.048
set m4_offset 0.012
set clock_index [lsearch -exact $pin_order clk]
set clock_track [expr {round(($slice_height / 2 - $m4_offset) / $m4_pitch)}]
set pin_step [expr {round($pin_pitch / $m4_pitch)}]
set index 0
foreach pin $pin_order {
  set offset [expr {$index - $clock_index}]
  if {$offset < 0} {
    incr offset -1
  } elseif {$offset > 0} {
    incr offset
  }
  set y [expr {$m4_offset + ($clock_track + $offset * $pin_step) * $m4_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  incr index
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $pin_order [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place in pin_order: $unplaced"
}

# SRAMs by bank, four to a column, the last column flush with the east edge
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  dict set srams $bank $inst
}
set columns [expr {[llength $inner_column_x] + 1}]
set expected {}
for {set bank 0} {$bank < 4 * $columns} {incr bank} {
  lappend expected $bank
}
if {[lsort -integer [dict keys $srams]] ne $expected} {
  error "floorplan: $columns SRAM columns planned for banks $expected, found [lsort -integer [dict keys $srams]]"
}
set sram_width [[[dict get $srams 0] getMaster] getWidth]
set sram_height [[[dict get $srams 0] getMaster] getHeight]
set m4_grid [expr {round($m4_pitch * $dbu)}]
set column_bottom [expr {round(($slice_height * $dbu - 4 * $sram_height) / 2 / $m4_grid) * $m4_grid}]
set column_x {}
foreach x $inner_column_x {
  lappend column_x [expr {round($x * $dbu)}]
}
lappend column_x [expr {round($slice_width * $dbu) - $sram_width}]
dict for {bank inst} $srams {
  set x [lindex $column_x [expr {$bank / 4}]]
  set y [expr {$column_bottom + ($bank % 4) * $sram_height}]
  $inst setOrient R0
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
}

# keep-outs and taps
lassign $sram_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# M6 bands for the top's clock branches and bus crossings
set m6 [$tech findLayer M6]
set bands 0
for {set bottom 0.0} {$bottom < $slice_height - 0.001} {set bottom [expr {$bottom + $band_pitch}]} {
  set low [expr {round(($bottom + $band_pitch - $band_free) * $dbu)}]
  set high [expr {round(($bottom + $band_pitch) * $dbu)}]
  odb::dbObstruction_create $block $m6 0 $low [expr {round($slice_width * $dbu)}] $high
  incr bands
}
# the layer above the pins stays free over the pin column, so that the top
# can reach each edge pin from above as well as from the side; the view opens
# it there (see the abstract)
set above_pins [$tech findRoutingLayer [expr {[[$tech findLayer $pin_layer] getRoutingLevel] + 1}]]
odb::dbObstruction_create $block $above_pins 0 0 [expr {round($pin_depth * $dbu)}] [expr {round($slice_height * $dbu)}]
puts "floorplan: [dict size $srams] SRAMs placed, $bands M6 bands kept free, [$above_pins getName] kept free over the pin column"

