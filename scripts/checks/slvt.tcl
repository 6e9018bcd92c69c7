# SLVT share of the standard cells in the tile and the top, against the specification's 35%

source scripts/checks/layout.tcl

set limit 35.0
set failures 0
set block_cells 0
set block_slvt 0

foreach level [list $tile_name $top_name] variable {TILE_DB TOP_DB} {
  set block [read_level $level [setting $variable]]
  set counts [dict create L 0 R 0 SL 0]
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend other [$master getName]
      continue
    }
    dict incr counts $vt
  }
  if {[llength $other]} {
    utl::error FLW 710 "$level: [llength $other] cells of no known threshold, for example [lrange [lsort -unique $other] 0 3]"
  }

  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {!$cells} {
    utl::error FLW 711 "$level: [setting $variable] holds no standard cell"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s %-9s SLVT %6d of %6d cells, %5.1f%% (limit %.0f%%); LVT %d, RVT %d" \
    $verdict $level [dict get $counts SL] $cells $share $limit [dict get $counts L] [dict get $counts R]]

  # The block holds eight tiles and one top
  set copies [expr {$level eq $tile_name ? 8 : 1}]
  incr block_cells [expr {$copies * $cells}]
  incr block_slvt [expr {$copies * [dict get $counts SL]}]
}

set share [expr {100.0 * $block_slvt / $block_cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s block     SLVT %6d of %6d cells, %5.1f%% (eight tiles and the top)" $verdict $block_slvt $block_cells $share]

if {$failures} {
  utl::error FLW 712 "SLVT share over $limit% in $failures of 3 counts"
}
