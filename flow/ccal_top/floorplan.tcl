source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TOP_SYNTH_DB)

# SLVT cells for the repairs of the later stages
# Synthesis maps to LVT and RVT alone, and the repairs may take SLVT where a path needs it.
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

read_libraries
read_sdc $::env(TOP_SDC)

source flow/common/scan_swap.tcl

set db [ord::get_db]
set tech [$db getTech]

# Row and track grid
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}

# Tiles go on a grid common to every vertical routing layer up to M7, so their pins land on
# the top's tracks.
set column_grid 1
foreach name {M1 M3 M5 M7} {
  set pitch [[$tech findLayer $name] getPitchX]
  set column_grid [expr {$column_grid * $pitch / [gcd $column_grid $pitch]}]
}

# Strip plan
set tile_master [$db findMaster $::env(TILE_NAME)]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set channel_min [dbu 4.0]
set tile_pitch [expr {(($tile_width + $channel_min + $column_grid - 1) / $column_grid) * $column_grid}]

# Strip and band heights in rows
# Each keeps one row clear beside the tiles, where a rail could get no via to the M5 straps.
# The die edge costs one more row in the strip and two in the band, whose ports reach deeper.
set strip_rows [expr {int(ceil(14.0 / [um $row_height]))}]
set band_rows [expr {int(round(2.7 / [um $row_height])) + 3}]
set tile_rows [expr {($tile_height + $row_height - 1) / $row_height}]

set die_width [expr {7 * $tile_pitch + $tile_width}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]
set die_height [expr {($strip_rows + $tile_rows + $band_rows) * $row_height}]

set die_box [list 0 0 [um $die_width] [um $die_height]]
set core_box [list 0 [um $row_height] [um $die_width] [um [expr {$die_height - 2 * $row_height}]]]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  [um $tile_width] [um $tile_height] [um $tile_pitch] [um [expr {$tile_pitch - $tile_width}]]]
puts [format "Die %.3f x %.3f um, south strip %.3f um, north band %.3f um" \
  [um $die_width] [um $die_height] [um [expr {$strip_rows * $row_height}]] \
  [um [expr {$band_rows * $row_height}]]]

# Port buffers
# buffer_ports skips the inputs that the SDC holds by case analysis, so those get theirs by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach name {scan_en test_mode} {
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_port_buffer
}

# Tie cells, one for each load, so that no constant net runs along the strip
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# repair_tie_fanout puts each tie cell at its load, and no load is placed yet, so the new cells go
# back to the placer instead of waiting under a tile for the power grid check.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# North band fence
# The buffers of the north ports are kept in an exclusive region above the tiles, where nothing
# else may go, so each buffer sits on the short wire between its port and the tile pin.
set band_bottom [expr {($strip_rows + $tile_rows) * $row_height}]
set region [odb::dbRegion_create $block north_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 $band_bottom $die_width [expr {$die_height - 2 * $row_height}]
set group [odb::dbGroup_create $region north_band]

odb::dbIntProperty_create $block tile_pitch $tile_pitch

set north_buffers 0
foreach port [$block getBTerms] {
  if {![regexp {^(raw_code|raw_valid|swap_ctl)} [$port getName]]} continue
  set buffers [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    error "port [$port getName] has no single port buffer"
  }
  $group addInst [lindex $buffers 0]
  incr north_buffers
}
puts "North band: $north_buffers port buffers"

write_db $build_dir/2_1_floorplan.odb
