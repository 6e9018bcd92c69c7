# Tile stage: outline, rows and tracks, sized from the scan netlist

read_db $::env(IN_DB)
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Core of about 2:1 at the starting utilization
# The height is a whole number of row pairs, so the core starts and ends on the same rail.
set utilization 0.58
set aspect 2.0
set core_area [expr {$cell_area / $utilization}]
set row_pair [expr {2 * $row_height}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Margin between core and die
# Four rows hold the pins' depth and the access to them clear of the rails.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

utl::info FLW 20 [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

write_db $::env(OUT_DB)
