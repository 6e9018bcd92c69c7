# Tile stage: pins

read_db $::env(IN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
set pin_size {0.024 0.240}

# Ports matching a glob, bus by bus in netlist order, each bus from bit 0 up
proc ports_like {pattern} {
  set found {}
  set rank 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    if {![info exists order($bus)]} { set order($bus) [incr rank] }
    lappend found [list $order($bus) [expr {$bit eq "" ? 0 : $bit}] $name]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] { lindex $entry 2 }]
}

# Pins along the north or south edge, the first at x and then every step (um), each on the nearest track
proc place_row {names edge x step} {
  global pin_layer track_pitch track_offset pin_size die
  set y [ord::dbu_to_microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  foreach name $names {
    set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track_x $y] -pin_size $pin_size -force_to_die_boundary -placed_status
    set x [expr {$x + $step}]
  }
}

# North edge
# Column c's raw code sits above column c, so the placer forms a slice under each column's pins.
# raw_valid and swap_ctl sit between the two halves.
set raw [ports_like raw_code*]
set half [expr {[llength $raw] / 2}]
set north [concat [lrange $raw 0 $half-1] [ports_like raw_valid] [ports_like swap_ctl*] [lrange $raw $half end]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set north_step [expr {[ord::dbu_to_microns [$core dx]] / [llength $north]}]
if {$north_step < 2 * $track_pitch} {
  utl::error FLW 30 "[llength $north] north pins leave less than two tracks a pin"
}
place_row $north north [expr {$core_x0 + $north_step / 2}] $north_step

# South edge, west to east: reset and commands, clock, pixels and status, read data, scan
# Groups are four tracks a pin with 1 um between them, and the clock has 1 um clear on each side.
set south_step [expr {4 * $track_pitch}]
set gap 1.0
set clock_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_row clk south $clock_x 0

set commands [concat [ports_like reset] [ports_like ctl_*]]
place_row $commands south [expr {$clock_x - $gap - ([llength $commands] - 1) * $south_step}] $south_step

set east [list [concat [ports_like pixel*] [ports_like status_*]] [ports_like weight_rdata*] [concat [ports_like scan_en] [ports_like scan_in*] [ports_like scan_out*]]]
set x [expr {$clock_x + $gap}]
foreach group $east {
  place_row $group south $x $south_step
  set x [expr {$x + ([llength $group] - 1) * $south_step + $gap}]
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 31 "port [$bterm getName] has no place in the pin plan"
  }
}

write_db $::env(OUT_DB)
