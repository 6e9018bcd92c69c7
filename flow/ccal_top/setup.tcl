# Libraries and design loading shared by the top's stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set tile_views $::env(TILE_VIEWS)
set_thread_count 4

# Slow corner only: placement is timed at SS, and the tile is timed by its own Liberty view
proc read_libraries {} {
  global tile_views
  set corners SS
  source flow/common/libraries.tcl
  read_liberty -corner SS $tile_views/ccal_tile_slow.lib
}

# Each stage after the floorplan starts from the previous database
proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libraries
  read_sdc $::env(TOP_SDC)
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Tile instances ordered west to east by their generate index
proc tiles {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ccal_tile"} continue
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != 8} {
    error "expected 8 ccal_tile instances, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
