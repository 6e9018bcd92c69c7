source [file join [file dirname [info script]] timing.tcl]

# Faster Vt for the drivers of the slowest edges, on the routed database
# The ECO judges slew on global-route estimates of the nets it reroutes, and on the first routed top
# sign-off still found data pins at up to 530 ps at SS (limit 320 ps) and gated register clock pins
# at 68 ps at TT (limit 60 ps). Drivers of data nets within 10% of the limit, and of clock nets
# within 10% of 60 ps times the SS to TT ratio of 1.3, take the SLVT twin of the same footprint,
# which changes no wire.
set ::clock_tree_built 1
load_stage 5_3_eco2 {SS FF} extracted
set block [ord::get_db_block]

proc slow_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

set_max_transition [expr {0.9 * [sta::time_sta_ui 320e-12]}] [current_design]
set_max_transition -clock_path [expr {0.9 * 1.3 * [sta::time_sta_ui 60e-12]}] [all_clocks]
set drivers {}
foreach pin_name [slow_pins] {
  set pin [get_pins $pin_name]
  if {$pin eq ""} continue
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach one $driver { dict set drivers [get_full_name [get_cells -of_objects $one]] 1 }
}

set swapped 0
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_NAME) || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
  set new_master [[ord::get_db] findMaster $faster]
  if {$new_master eq "NULL"} { utl::error FLW 112 "no master $faster" }
  $inst swapMaster $new_master
  incr swapped
}
utl::info FLW 111 "[dict size $drivers] drivers of nets near the slew limits, $swapped swapped to SLVT"

set_max_transition [sta::time_sta_ui 320e-12] [current_design]

# Slower Vt for the buffers of the raw inputs, which drive the tiles' capture registers
# The raw inputs' hold budget counts from the block's mean clock arrival, and the capture registers
# of the middle tiles are clocked later than that: flat at FF, release run 04 read -0.3 ps on
# raw_code[1680] into tile 3, while the tile's own views gave the top 30 ps more. The RVT twin of
# each port buffer, of the same footprint, adds about 2 ps at FF on every raw path and changes no
# wire; the same flat session read +1.7 ps with it. The raw inputs keep over 100 ps of setup at SS
# flat, and raw_valid 33 ps against the neighbours' clock.
set slowed 0
foreach port [get_ports {raw_code[*] raw_valid[*]}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^BUF} $master]} {
      utl::error FLW 123 "[get_full_name $port] reaches $master [$inst getName], not a port buffer"
    }
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} continue
    $inst swapMaster [[ord::get_db] findMaster $slower]
    incr slowed
  }
}
utl::info FLW 124 "$slowed raw input port buffers swapped to RVT"
utl::info FLW 113 [format "after the swap: setup %.1f ps, hold %.1f ps, %d data pins over 320 ps at SS" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]

write_db $build_dir/5_3_vt.odb
