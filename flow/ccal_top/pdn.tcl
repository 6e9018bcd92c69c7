source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_4_taps.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and the top's own straps
# M5 straps come up from the rails in the strip and the band and land straight on the M8 mesh,
# so M6 and M7 stay free for the long wires along the strip.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0

# M8 mesh
# Straps of 2 um at the 1 um spacing that wide M8 needs, one pair every 6 um up to the band.
# The band is under 3 um high, so it gets its own narrower pair, which its M5 straps land on.
set band [lindex [[$block findRegion north_band] getBoundaries] 0]
set band_offset [expr {[um [$band yMin]] + 0.35}]
set mesh_offset 1.0
set mesh_pairs [expr {int(($band_offset - $mesh_offset) / 6.0)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $mesh_offset \
  -number_of_straps $mesh_pairs
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.5 -pitch 6.0 -offset $band_offset \
  -number_of_straps 1

# M9 mesh, over the whole block
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias
# Cuts above M5 are pitched at 78 nm and between M8 and M9 at 114 nm, because pdngen's default
# arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# Their M7 supply straps are the pins that the M8 mesh lands on.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ccal_tile -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_5_pdn.odb

# Bump feed points
# Bumps sit at a 50 um pitch over the whole block, centred on it, VDD and VSS alternating in both
# directions. Each one feeds every M9 strap of its net under its 16 um pad, at four points along
# the strap, so the source spreads over the pad as the bump does.
set bump_pitch 50.0
set pad 16.0
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set columns [expr {int(floor(($die_width - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
    }
  }
}

set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      if {$right <= $x - $pad / 2 || $left >= $x + $pad / 2} continue
      set strap_x [expr {($left + $right) / 2}]
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $bottom || $point_y > $top} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr fed
      }
    }
    if {!$fed} {
      error [format "bump at (%.1f, %.1f) has no %s strap under its pad" $x $y $net]
    }
    dict incr bumps $net
  }
}

set stream [open $build_dir/power_sources.toml w]
puts $stream "# Bump feed points of ccal_top, written by flow/ccal_top/pdn.tcl from the power grid"
puts $stream [format "# %d x %d bumps at %.0f um, %d VDD and %d VSS" $columns $rows $bump_pitch \
  [dict get $bumps VDD] [dict get $bumps VSS]]
puts $stream "\[power.sources\]"
foreach net {VDD VSS} {
  puts $stream "$net = \["
  puts $stream "  [join [dict get $points $net] ",\n  "]"
  puts $stream "\]"
}
close $stream
puts [format "Bumps: %d x %d, %d VDD and %d VSS, %d and %d feed points" $columns $rows \
  [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
