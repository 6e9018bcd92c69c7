# Tile stage: outline, rows and tracks

read_db $::env(IN_DB)

# Outlines, frozen with the RTL
# The 40-column core is 266 rows of 2,671 sites and the 48-column core 294 rows of 2,951 sites, each
# with four rows of margin on every side.
set outline [dict get {
  ccal_tile   {die {0 0 146.394 73.980} core {1.080 1.080 145.314 72.900}}
  ccal48_tile {die {0 0 161.514 81.540} core {1.080 1.080 160.434 80.460}}
} $::env(TILE_NAME)]
initialize_floorplan \
  -die_area [dict get $outline die] \
  -core_area [dict get $outline core] \
  -site asap7sc7p5t

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Utilization of this netlist in the frozen core
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
utl::info FLW 20 [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]] \
  [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]]

write_db $::env(OUT_DB)
