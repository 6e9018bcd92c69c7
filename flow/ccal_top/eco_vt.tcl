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
    # A hold buffer (HB) that the repair put at the port is a load of the same kind and keeps its Vt.
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 123 "[get_full_name $port] reaches $master [$inst getName], not a port buffer"
    }
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} continue
    $inst swapMaster [[ord::get_db] findMaster $slower]
    incr slowed
  }
}
utl::info FLW 124 "$slowed raw input port buffers swapped to RVT"
# Slower Vt for the last hold misses
# The second ECO round judges its hold buffers on global-route estimates of the nets it reroutes, and
# on the derivative's first pass the routed result kept -6.9 ps at FF on a shift path in the merge
# (stage_data[1][44] into the FIFO's entry[7], 76 ps of clock skew between them). Each data pin under
# the margin has the nearest single-input cell on its path (walking back from the pin through buffers
# and inverters already at RVT) made one flavour slower, SLVT to LVT or LVT to RVT, of the same
# footprint, unless that takes the worst setup slack below the floor. A swap changes no wire.
proc vt_of {inst} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { return $vt }
  return ""
}
proc vt_swap {inst vt} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL"} { utl::error FLW 126 "no master $name" }
  $inst swapMaster $new
}
set vt_hold_margin [sta::time_ui_sta 5.0]
set vt_setup_floor [sta::time_ui_sta 10.0]
set hold_slower 0
set hold_kept 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui $vt_hold_margin]] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set swaps 0
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} continue
    set target ""
    for {set step 0} {$step < 6} {incr step} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists {SL L L R} [vt_of $inst]]} { set target $inst; break }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $pin] != 1} break
    }
    if {$target eq ""} continue
    set vt [vt_of $target]
    vt_swap $target [dict get {SL L L R} $vt]
    if {[sta::worst_slack_cmd max] < $vt_setup_floor} {
      vt_swap $target $vt
      incr hold_kept
    } else {
      incr swaps
    }
  }
  incr hold_slower $swaps
  if {!$swaps} break
}
utl::info FLW 127 "$hold_slower drivers on hold paths under 5 ps made one Vt slower ($hold_kept kept for setup)"

utl::info FLW 113 [format "after the swap: setup %.1f ps, hold %.1f ps, %d data pins over 320 ps at SS" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]

write_db $build_dir/5_3_vt.odb
