# Tile stage: scan chains stitched by placement

read_db $::env(IN_DB)
source flow/ccal_tile/timing_setup.tcl
set block [ord::get_db_block]
set chains 8

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

# Order within a strip
# The chain runs north through the western half of its strip and back south through the eastern half,
# so both ends sit near the scan pins on the south edge. Each half is walked in bands of two rows,
# alternating east and west, which keeps every hop to a few microns.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops band north} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} { set keys [lreverse $keys] }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} { set row [lreverse $row] }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Chains, west to east, equal in length to within one flop
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 $half-1] $band 1] [serpentine [lrange $strip $half end] $band 0]]
  set first [expr {$last + 1}]

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan_out pin keeps its output buffer, which held it low until now.
  set output [[$block findBTerm scan_out\[$chain\]] getNet]
  set output_buffer [[lindex [$output getITerms] 0] getInst]
  set buffer_input [$output_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous

  set hop_sum 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [lrange [lindex $order $index-1] 1 2] x0 y0
    lassign [lrange [lindex $order $index] 1 2] x1 y1
    set hop_sum [expr {$hop_sum + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  utl::info FLW 60 [format "chain %d: %d flops from %s to %s, %.0f um between flops" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName] [ord::dbu_to_microns $hop_sum]]
}

# The tie cell that held the scan outputs low
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
odb::dbNet_destroy $tie_net

# Scan input buffers, at the pins
for {set chain 0} {$chain < $chains} {incr chain} {
  insert_buffer -net scan_in\[$chain\] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_in_port_buffer$chain
}

detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
