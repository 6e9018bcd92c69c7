source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# The band fence gives the north edge of the tile row
set band [lindex [[$block findRegion north_band] getBoundaries] 0]
set tile_top [$band yMin]

set tiles [tiles]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set tile_pitch [[odb::dbIntProperty_find $block tile_pitch] getValue]

# One row of tiles, west to east, flush with the west edge and the band
set index 0
foreach inst $tiles {
  set x [expr {$index * $tile_pitch}]
  set y [expr {$tile_top - $tile_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.3f, %.3f) R0" [$inst getName] [um $x] [um $y]]
  incr index
}

# Rows under the tiles go, with three rows above and below them. The tiles' macro grid has a halo
# of two rows in which pdngen drops no via from a rail to the straps, so a row with a rail there is
# fed only along its rails from the channels: with one row cut, the top rows of the strip dropped
# 47 mV at sign-off. The row pieces left in the channels are too short to hold a tap and go too.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
cut_rows -halo_width_x 0 -halo_width_y [um [expr {3 * $row_height}]] -row_min_width 14

set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14} { incr short_rows }
}
if {$short_rows} {
  error "$short_rows rows shorter than 14 um remain"
}
puts "Rows after cutting: [llength [$block getRows]]"

write_db $build_dir/2_2_macro_place.odb
