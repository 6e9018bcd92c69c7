# Tile outline and starting utilization, and the tile row of the top, against the floorplan requirements

source scripts/checks/layout.tcl

set failures 0
proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr failures }
}

# Cell area over the core, taps and fill aside
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} continue
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / ([um $block [$core dx]] * [um $block [$core dy]])}
}

# Tile at the start, from the floorplan
set start [read_level $tile_name [setting TILE_FLOORPLAN_DB]]
set start_utilization [utilization $start]
verdict [expr {abs($start_utilization - 58.0) <= 1.0}] \
  [format "tile utilization at the start %.1f%% (58%% +- 1)" $start_utilization]

# Tile outline
set tile [read_level $tile_name [setting TILE_DB]]
set core [$tile getCoreArea]
set die [$tile getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 2.0) <= 0.2}] [format "tile core %.3f x %.3f um, aspect %.2f (2:1 +- 10%%)" \
  [um $tile [$core dx]] [um $tile [$core dy]] $aspect]
puts [format "note tile die %.3f x %.3f um, utilization now %.1f%%" [um $tile [$die dx]] [um $tile [$die dy]] [utilization $tile]]

# Tile row of the top
set top [read_level $top_name [setting TOP_DB]]
set top_die [$top getDieArea]
set tiles {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne $tile_name} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 730 "$top_name: tile instance [$inst getName] has no generate index"
  }
  lappend tiles [list $index $inst]
}
if {[llength $tiles] != 8} {
  utl::error FLW 731 "$top_name: [llength $tiles] $tile_name instances, expected 8"
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]

# The abstract that the top placed must hold the tile's die
set footprint [[lindex $tiles 0] getMaster]
set width [um $top [$footprint getWidth]]
set height [um $top [$footprint getHeight]]
verdict [expr {[um $tile [$die dx]] <= $width + 1e-6 && [um $tile [$die dy]] <= $height + 1e-6}] \
  [format "tile die %.3f x %.3f um inside the footprint in the top, %.3f x %.3f um" \
    [um $tile [$die dx]] [um $tile [$die dy]] $width $height]

# One row along the north edge, none turned; the channels below keep them in index order
set band [expr {[$top_die yMax] - [[[lindex $tiles 0] getBBox] yMax]}]
set misplaced {}
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$box yMin] != [[[lindex $tiles 0] getBBox] yMin] || [$inst getOrient] ne "R0" ||
      [$box xMin] < [$top_die xMin] || [$box xMax] > [$top_die xMax] || [$box yMax] > [$top_die yMax]} {
    lappend misplaced [$inst getName]
  }
}
verdict [expr {![llength $misplaced]}] "8 tiles in one row inside the die, unturned[expr {[llength $misplaced] ? ", except $misplaced" : ""}]"
set strip [um $top [[[lindex $tiles 0] getBBox] yMin]]
verdict [expr {[um $top $band] <= 5.0 && $strip > [um $top $band]}] \
  [format "tiles along the north edge: band above them %.3f um (at most 5), strip below them %.3f um" [um $top $band] $strip]

# Channels between neighbours
set widest 0.0
set narrowest inf
for {set west 0} {$west < 7} {incr west} {
  set gap [um $top [expr {[[[lindex $tiles $west+1] getBBox] xMin] - [[[lindex $tiles $west] getBBox] xMax]}]]
  set widest [expr {max($widest, $gap)}]
  set narrowest [expr {min($narrowest, $gap)}]
}
verdict [expr {$narrowest >= 0 && $widest <= 10.0}] [format "channels between tiles %.3f to %.3f um (0 to 10)" $narrowest $widest]

puts [format "note top die %.3f x %.3f um, %.0f um2" [um $top [$top_die dx]] [um $top [$top_die dy]] \
  [expr {[um $top [$top_die dx]] * [um $top [$top_die dy]]}]]

if {$failures} {
  utl::error FLW 732 "$failures outline checks failed"
}
