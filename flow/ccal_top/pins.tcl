source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_2_macro_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Tile pin that a port reaches through its port buffer, or NULL
proc tile_pin_of {port} {
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    foreach other [$buffer getITerms] {
      if {![$other isOutputSignal] && ![$other isInputSignal]} continue
      if {$other eq $iterm || [$other getNet] eq "NULL"} continue
      set found {}
      foreach sink [[$other getNet] getITerms] {
        if {[[[$sink getInst] getMaster] getName] eq $::env(TILE_NAME)} { lappend found $sink }
      }
      if {[llength $found] == 1} { return [lindex $found 0] }
    }
  }
  return NULL
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

proc snap {layer x} {
  global block
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

proc snap_y {layer y} {
  global block
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  return [expr {$origin + round(double($y - $origin) / $step) * $step}]
}

# A port's location is its centre, inside the die edge
proc place_port {name layer x y width height} {
  global die
  if {$y == [$die yMax]} { set y [expr {$y - $height / 2}] }
  if {$y == [$die yMin]} { set y [expr {$y + $height / 2}] }
  if {$x == [$die xMin]} { set x [expr {$x + $width / 2}] }
  place_pin -pin_name $name -layer [$layer getName] -location [list [um $x] [um $y]] \
    -pin_size [list [um $width] [um $height]] -force_to_die_boundary
}

set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m5_width [$m5 getWidth]
set pin_length [dbu 0.2]
set track [$m5 getPitchX]

# North edge: raw codes, valids and swap words straight above their tile pins
set north 0
foreach port [$block getBTerms] {
  if {![regexp {^(raw_code|raw_valid|swap_ctl)} [$port getName]]} continue
  set iterm [tile_pin_of $port]
  if {$iterm eq "NULL"} {
    error "north port [$port getName] reaches no single tile pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  place_port [$port getName] [pin_layer $iterm] $x [$die yMax] [$box dx] [$box dy]
  incr north
}
puts "North edge: $north ports"

# South edge, middle: clock, then the pixel stream either side of it in bit order
set middle [snap $m5 [expr {[$die xMax] / 2}]]
place_port clk $m5 $middle 0 $m5_width $pin_length

set spacing [expr {4 * $track}]
set clock_gap [expr {8 * $track}]
set west [list pix_valid]
for {set bit 55} {$bit >= 0} {incr bit -1} { lappend west "pix_data\[$bit\]" }
set east [list pix_ready]
for {set bit 56} {$bit < 112} {incr bit} { lappend east "pix_data\[$bit\]" }
lappend west rst_n test_mode
lappend east scan_en

# Scan ports sit under the tile pin that they feed or come from, the rest beside the stream
foreach port [$block getBTerms] {
  if {![regexp {^scan_(in|out)} [$port getName]]} continue
  set iterm [tile_pin_of $port]
  if {$iterm eq "NULL"} {
    if {[llength $west] <= [llength $east]} { lappend west [$port getName] } else { lappend east [$port getName] }
    continue
  }
  set box [$iterm getBBox]
  set x [snap $m5 [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_port [$port getName] $m5 $x 0 $m5_width $pin_length
}

set x [expr {$middle - $clock_gap}]
foreach name $west {
  place_port $name $m5 $x 0 $m5_width $pin_length
  set x [expr {$x - $spacing}]
}
set x [expr {$middle + $clock_gap}]
foreach name $east {
  place_port $name $m5 $x 0 $m5_width $pin_length
  set x [expr {$x + $spacing}]
}

# West edge: the ring, centred on the south strip
set strip_top [[[lindex [tiles] 0] getBBox] yMin]
set ring [list]
for {set bit 0} {$bit < 8} {incr bit} { lappend ring "ring_out_data\[$bit\]" }
lappend ring ring_out_frame ring_rst_n ring_clk ring_in_frame
for {set bit 0} {$bit < 8} {incr bit} { lappend ring "ring_in_data\[$bit\]" }
set ring_spacing [expr {8 * [$m4 getPitchY]}]
set y [expr {$strip_top / 2 - ([llength $ring] - 1) * $ring_spacing / 2}]
foreach name $ring {
  place_port $name $m4 0 [snap_y $m4 $y] $pin_length [$m4 getWidth]
  set y [expr {$y + $ring_spacing}]
}

# Every port must be placed
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set bpins [$port getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "unplaced ports: $unplaced"
}

write_db $build_dir/2_3_pins.odb
