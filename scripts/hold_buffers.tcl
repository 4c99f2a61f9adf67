set check_name hold_buffers
source scripts/check_common.tcl

set design [check_env CHECK_BLOCK]
set database [check_env CHECK_DB]
set limit 8.0

# repair_timing -hold names every cell that it inserts hold<N>, and the ECO
# stage its own hold_eco_<N>
proc hold_share {block} {
  set hold_count 0
  set hold_area 0.0
  set area 0.0
  set tree_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    set size [cell_area $master]
    set area [expr {$area + $size}]
    if {[regexp {^hold(_eco_)?[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          incr tree_cells
        }
      }
    }
  }
  if {$area == 0.0} {
    check_fail "[$block getName] has no standard cells"
  }
  return [list $hold_count $hold_area $area $tree_cells]
}

if {[file extension $database] ne ".odb"} {
  check_fail "$database is not a database"
}
set block [load_design $database $design]
lassign [hold_share $block] count hold_area area tree_cells
if {$tree_cells == 0} {
  check_fail "$database has no clock tree yet, and hold is repaired only after it"
}
set share [expr {100.0 * $hold_area / $area}]
verdict "$design own cells" [expr {$share < $limit}] \
  [format "%d hold buffers, %.1f of %.1f um2, %.2f %% (under %.0f %%)" $count $hold_area $area $share $limit]

# the engine as a whole, with every copy of each hardened block
set total_hold $hold_area
set total_area $area
set total_count $count
set copies 0
foreach {master path} [hardened_blocks] {
  set copies [instances_of $block $master]
  if {$copies == 0} {
    check_fail "$design has no instance of $master"
  }
  set inner [block_database $path]
  lassign [hold_share $inner] inner_count inner_hold inner_area inner_tree
  if {$inner_tree == 0} {
    check_fail "$path has no clock tree yet"
  }
  set inner_share [expr {100.0 * $inner_hold / $inner_area}]
  verdict "$master" [expr {$inner_share < $limit}] \
    [format "%d hold buffers, %.1f of %.1f um2, %.2f %%" $inner_count $inner_hold $inner_area $inner_share]
  set total_hold [expr {$total_hold + $copies * $inner_hold}]
  set total_area [expr {$total_area + $copies * $inner_area}]
  set total_count [expr {$total_count + $copies * $inner_count}]
}
if {$copies > 0} {
  set share [expr {100.0 * $total_hold / $total_area}]
  verdict "all levels" [expr {$share < $limit}] \
    [format "%d hold buffers, %.1f of %.1f um2, %.2f %%" $total_count $total_hold $total_area $share]
}
check_done
