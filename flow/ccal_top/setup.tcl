# Libraries and design loading shared by the top's stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set tile_views $::env(TILE_VIEWS)
set_thread_count 4

# Standard cells and the tile's view for each corner
# Placement is timed at SS alone. From the clock tree on, hold is repaired at FF as well.
proc read_libraries {{corners SS}} {
  global tile_views
  # The kit's FF Liberty has XOR and half-adder arcs that its SS Liberty lacks, and the timer
  # reports each of them.
  suppress_message STA 1111
  source flow/common/libraries.tcl

  # The top's clock wires run along the strip, where the router takes them on M6
  set_wire_rc -clock -layer M6

  set views [dict create SS slow TT typ FF fast]
  foreach corner $corners {
    read_liberty -corner $corner $tile_views/$::env(TILE_NAME)_[dict get $views $corner].lib
  }
}

# Each stage after the floorplan starts from the previous database. Parasitics, where asked for,
# come ahead of the constraints, so that the port budgets' reference register is picked on the
# clock arrivals of the tree. Extracted ones are those that extract.tcl wrote beside the database.
proc load_stage {name {corners SS} {parasitics none}} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libraries $corners
  switch $parasitics {
    none {}
    placement { estimate_parasitics -placement }
    extracted { foreach corner $corners { read_spef -corner $corner $build_dir/$name.spef } }
  }
  read_sdc $::env(TOP_SDC)
}

# Cells that the repairs may not add, as in synthesis
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}

# Hold repair
# The kit's hold buffers (HB1xp67 to HB4xp67) are let in for hold alone, since one of them replaces two
# or three plain buffers on a short shift path. Let in for every repair, they became the slew repair's
# repeaters too, and one HB1xp67 drove 105 um of routed wire at 530 ps (top run 08).
proc repair_hold {args} {
  set hold_buffers [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_SL}]
  unset_dont_use $hold_buffers
  repair_timing -hold {*}$args
  set_dont_use $hold_buffers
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
    if {[[$inst getMaster] getName] ne $::env(TILE_NAME)} continue
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != 8} {
    error "expected 8 $::env(TILE_NAME) instances, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
