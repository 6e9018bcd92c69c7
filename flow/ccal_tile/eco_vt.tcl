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

# Setup and hold after the swap, and what is left over the kit's limit
set_max_transition [sta::time_sta_ui 320e-12] [current_design]
set left [sta::max_slew_violation_count]
utl::info FLW 79 [format "after the swap: setup %.1f ps, hold %.1f ps, %d pins over 320 ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $left]

write_db $::env(OUT_DB)
