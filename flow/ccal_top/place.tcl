source [file join [file dirname [info script]] setup.tcl]

load_stage 2_5_pdn
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Global placement, timing-driven
# The tiles' Liberty views are loaded, so paths into and out of them steer the top's cells.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# A buffer right under each tile output
# A tile's outputs are sized for its 10 fF budget, and with the first repeater far from the pin the
# end tiles' flags took 390 ps from clock to pin at SS (168 ps of slew into 34 fF of wire).
# Scan outputs are left to the scan stage, and swap controls have their band buffers.
set tile_output_buffers 0
foreach tile [tiles] {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [string match scan_out* $pin] || [string match swap* $pin]} continue
    if {[llength [$net getBTerms]]} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} { lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]" }
    }
    if {![llength $loads]} continue
    lassign [center [$iterm getBBox]] x y
    set y [expr {$y < [[$tile getBBox] yMin] + [dbu 1] ? [[$tile getBBox] yMin] - [dbu 0.6] : $y}]
    incr tile_output_buffers
    insert_buffer -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L -location [list [um $x] [um $y]] \
      -buffer_name tile_output_$tile_output_buffers
  }
}
utl::info FLW 110 "$tile_output_buffers buffers at tile outputs"

# Long broadcast and pixel wires get their repeaters before legalization
# The SDC holds scan_en low by case analysis, which keeps repair_design off its 2,400 scan enables,
# so the net is let go for the repair and held again for the timing reports.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Setup, with the clock still ideal, then the slews that its moves leave
# The 20 ps margin covers what the second electrical repair and legalization take back.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
optimize_mirroring

# Band check, then the fence goes
# check_placement crashes on a region with members over these cut rows (vector range check), and
# sign-off runs it on every later database, so the fence is dissolved once its buffers are legal.
set band_group [$block findGroup north_band]
set band [lindex [[$block findRegion north_band] getBoundaries] 0]
set band_buffers [$band_group getInsts]
foreach inst $band_buffers {
  set box [$inst getBBox]
  if {[$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
    error "port buffer [$inst getName] left the north band"
  }
}
foreach inst $band_buffers { $band_group removeInst $inst }
odb::dbGroup_destroy $band_group
odb::dbRegion_destroy [$block findRegion north_band]
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Instance boxes by kind, for the layout picture
foreach inst $band_buffers { set in_band([$inst getName]) 1 }
set stream [open $build_dir/3_place_boxes.txt w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_NAME)} {
    set kind tile
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[info exists in_band([$inst getName])]} {
    set kind buffer
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream

# Timing at SS, with the SDC's derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max > $report_dir/3_place_wns.rpt
report_tns -max >> $report_dir/3_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_drv.rpt

# Instance counts
set counts [dict create tiles 0 taps 0 cells 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TILE_NAME)} {
    dict incr counts tiles
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
set stream [open $report_dir/3_place_instances.rpt w]
puts $stream [format "%-34s %8d" "tiles" [dict get $counts tiles]]
puts $stream [format "%-34s %8d" "taps and end caps" [dict get $counts taps]]
puts $stream [format "%-34s %8d" "cells" [dict get $counts cells]]
puts $stream [format "%-34s %8d" "of the cells, north band buffers" [llength $band_buffers]]
puts $stream [format "%-34s %8d" "instances" [llength [$block getInsts]]]
close $stream

# Global route for congestion, not saved
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_iterations 30 -congestion_report_file $report_dir/3_place_congestion.rpt

# Wires along the strip
# At the middle of each channel west of the block's middle, the signal nets with pins on both sides
# of the cut, and the route guides that cross it on each horizontal layer against the strip's tracks.
set tech [[ord::get_db] getTech]
set strip_top [[[lindex [tiles] 0] getBBox] yMin]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

proc nets_across {cut} {
  global spans
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} { incr count }
  }
  return $count
}

set stream [open $report_dir/3_place_cut.rpt w]
puts $stream [format "%-22s %6s  %s" "cut" "nets" [join [lmap layer $layers {format "%-12s" "[$layer getName] guides"}] ""]]
set tiles [tiles]
for {set west 0} {$west < 7} {incr west} {
  if {[[[lindex $tiles $west+1] getBBox] xMin] > $middle} break
  set cut [expr {([[[lindex $tiles $west] getBBox] xMax] + [[[lindex $tiles $west+1] getBBox] xMin]) / 2}]
  set row [format "%-22s %6d  " [format "tiles %d/%d at %.1f um" $west [expr {$west + 1}] [um $cut]] [nets_across $cut]]
  foreach layer $layers {
    set used 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$guide getLayer] eq $layer && [$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] <= $strip_top} {
          incr used
        }
      }
    }
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] { if {$y < $strip_top} { incr tracks } }
    append row [format "%-12s" "$used/$tracks"]
  }
  puts $stream $row
}

puts $stream "\nnets across the strip, every 10 um west of the middle"
for {set cut $middle} {$cut > 0} {set cut [expr {$cut - [dbu 10]}]} {
  puts $stream [format "%8.1f um %5d" [um $cut] [nets_across $cut]]
}
close $stream

# Clock trunk plan
# A balanced tree from the clock port: the middle, then the quarter points, then the pair points
# above each two tiles, then each tile's clock pin, along a trunk at mid-height of the strip.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {$strip_top / 2}]
set pins {}
foreach inst [tiles] {
  set box [[$inst findITerm clk] getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
set taps [lmap pin $pins {lindex $pin 0}]
set levels [list $taps]
while {[llength $taps] > 1} {
  set taps [lmap {a b} $taps {expr {($a + $b) / 2}}]
  lappend levels $taps
}
set stream [open $report_dir/3_place_clock_trunk.rpt w]
puts $stream [format "clock port at %.3f um, trunk at y = %.3f um" [um $port_x] [um $trunk_y]]
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [lindex $pins $tile] pin_x pin_y
  set length [expr {abs($port_x - [lindex $levels end 0]) + $trunk_y + ($pin_y - $trunk_y)}]
  set index $tile
  set previous $pin_x
  for {set level 1} {$level < [llength $levels]} {incr level} {
    set index [expr {$index / 2}]
    set tap [lindex $levels $level $index]
    set length [expr {$length + abs($previous - $tap)}]
    set previous $tap
  }
  puts $stream [format "tile %d clock pin (%.3f, %.3f) um, trunk length %.1f um, straight distance %.1f um" \
    $tile [um $pin_x] [um $pin_y] [um $length] [um [expr {abs($pin_x - $port_x) + $pin_y}]]]
}
close $stream
