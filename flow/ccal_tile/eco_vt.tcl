# Tile stage: faster Vt for the drivers of the slowest edges, on the routed database

# The parasitics come from a session of their own, since extraction in this one would drop the
# router's patches from the database that it writes.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set spef $::env(SPEF)
source flow/ccal_tile/clocked_setup.tcl

# The ECO repairs slew on global-route estimates of the nets it reroutes, and three far ends came out
# at up to 327 ps on their extracted wires, over the kit's 320 ps. Every net within 10% of the limit gets a driver of the same
# footprint in SLVT, which changes no wire.
set_max_transition [expr {0.9 * [sta::time_sta_ui 320e-12]}] [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators -digits 1
set report [utl::redirectStringEnd]
set swapped 0
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach one $driver { dict set drivers [get_full_name [get_cells -of_objects $one]] 1 }
}
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
  set new_master [[ord::get_db] findMaster $faster]
  if {$new_master eq "NULL"} { utl::error FLW 78 "no master $faster" }
  $inst swapMaster $new_master
  incr swapped
}
utl::info FLW 77 "[dict size $drivers] drivers of nets within 10% of the slew limit, $swapped swapped to SLVT"

# Setup by Vt (TILE_ECO_SETUP_VT, a slack target in ps; "off" leaves it out): each data path under the
# target has its cells, from the launching register to the last gate, made SLVT one at a time from the
# endpoint back, in rounds until no path is under the target or a round changes nothing. A swap that
# takes the worst hold slack below the design's floor (TILE_ECO_HOLD_FLOOR), or below its value before
# this step where that is lower, or that leaves a slew violation, is undone. Vt changes no wire. On
# derivative tile run 08 the route left two endpoints 15.9 and 6.9 ps short, on paths from a command
# register's and a serializer register's weak outputs through buffer trees and gates in RVT and LVT.
set setup_vt $::env(TILE_ECO_SETUP_VT)
if {$setup_vt ne "off"} {
  set_max_transition [sta::time_sta_ui 320e-12] [current_design]
  set hold_limit [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], $::env(TILE_ECO_HOLD_FLOOR))}]
  set setup_swaps 0
  set setup_kept 0
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    # Each path's cells are read in full first, since a swap leaves the path objects stale
    set chains {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_vt] {
      set chain {}
      foreach ref [get_property $path points] {
        set pin [get_property $ref pin]
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
        lappend chain [get_full_name [get_cells -of_objects $pin]]
      }
      lappend chains [lreverse $chain]
    }
    set swaps 0
    foreach chain $chains {
      foreach name $chain {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
        set new_master [[ord::get_db] findMaster $faster]
        if {$new_master eq "NULL"} continue
        set old_master [$inst getMaster]
        $inst swapMaster $new_master
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_limit || [sta::max_slew_violation_count]} {
          $inst swapMaster $old_master
          incr setup_kept
        } else {
          incr swaps
        }
      }
    }
    incr setup_swaps $swaps
    if {!$swaps} break
  }
  utl::info FLW 129 [format "setup by Vt to %s ps: %d cells to SLVT, %d kept for hold or slew; setup %.1f ps, hold %.1f ps" \
    $setup_vt $setup_swaps $setup_kept [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Setup and hold after the swap, and what is left over the kit's limit
set_max_transition [sta::time_sta_ui 320e-12] [current_design]
set left [sta::max_slew_violation_count]
utl::info FLW 79 [format "after the swap: setup %.1f ps, hold %.1f ps, %d pins over 320 ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $left]

write_db $::env(OUT_DB)
