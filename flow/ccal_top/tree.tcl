source [file join [file dirname [info script]] timing.tcl]

# The tree is built at SS alone. With the FF Liberty loaded as well, the builder finds no layout for
# its dummy-load inverter and stops (CTS-0118).
load_stage 4_1_scan
set_flow_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M5-M7

set tiles [tiles]
set strip_top [[[lindex $tiles 0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {($strip_top / 2 / $row_height) * $row_height}]
# Every buffer of the top's clock, trunk, sector drivers, leaf trees and delay stages, takes the design's
# threshold voltage (CLOCK_TREE_VT). With an SLVT trunk and LVT sector trees and delay stages, the
# derivative's top registers, balanced to the tile pins at SS, sped up more than the trunk and the tiles'
# SLVT trees at FF: on the fourth tile's top the reference register sat at 292 ps at FF and the tiles'
# registers about 60 ps after it, so the raw inputs missed hold at the tile pins before repair and hold
# repair at the tree stage ran out of buffers (RSZ-0060).
set clock_vt $::env(CLOCK_TREE_VT)
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_$clock_vt]
set delay_cell BUFx4_ASAP7_75t_$clock_vt

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tile insertion
# The tile's view carries its own tree as the clock_tree_path arcs of its clk pin. The top's registers
# are clocked later than the tile pins by the middle of that range at SS.
set tile_insertion [expr {([tile_clock_tree_path SS min] + [tile_clock_tree_path SS max]) / 2.0}]
utl::info FLW 80 [format "tile insertion at SS: %.1f to %.1f ps, aiming at %.1f ps" \
  [tile_clock_tree_path SS min] [tile_clock_tree_path SS max] $tile_insertion]

# Clock sinks by tile sector
# Sector t runs from halfway to the clock pin of the tile to its west to halfway to the one to its
# east. Its registers and latches form one group, its clock gates another, so that the gated
# registers can be given less delay ahead of their gates.
set clock_net [[$block findBTerm clk] getNet]
set pins_x [lmap tile $tiles { lindex [center [[$tile findITerm clk] getBBox]] 0 }]
proc sector_of {x} {
  global pins_x
  set sector 0
  for {set t 1} {$t < [llength $pins_x]} {incr t} {
    if {$x >= ([lindex $pins_x $t-1] + [lindex $pins_x $t]) / 2} { set sector $t }
  }
  return $sector
}

set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(TILE_NAME)} continue
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "free"}]
  dict lappend groups [list [sector_of [lindex [center [$inst getBBox]] 0]] $kind] $iterm
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Registers that each group clocks, behind its gates too, for the balance below
proc registers_of {iterms} {
  set registers {}
  while {[llength $iterms]} {
    set iterms [lassign $iterms iterm]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^BUF} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      foreach load [[[$inst findITerm $output] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend iterms $load }
      }
    } else {
      lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $registers
}
dict for {key iterms} $groups {
  dict set registers $key [registers_of $iterms]
  if {[lindex $key 1] eq "gated"} {
    foreach iterm $iterms { dict set gate_registers [[$iterm getInst] getName] [registers_of [list $iterm]] }
  }
}

# Trunk
# A balanced tree along the middle of the strip: the middle, the quarter points, the points between
# two tiles, then each tile pin. Every branch holds one trunk buffer at its start and repeaters at
# most 155 um apart, so every tile pin sees the same buffers and the same wire. A last buffer right
# under each tile pin keeps the pin's slew within the 60 ps that clock pins are allowed at TT.
proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

proc branch {name from_x to_x input {y ""}} {
  global trunk_master trunk_y
  if {$y eq ""} { set y $trunk_y }
  set segments [expr {max(1, int(ceil(abs($to_x - $from_x) / double([dbu 155]))))}]
  set net [add_buffer $name $trunk_master $from_x $y $input]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $segments}]
    set net [add_buffer ${name}_repeater$index $trunk_master $x $y $net]
  }
  return $net
}

set levels [list $pins_x]
while {[llength [lindex $levels end]] > 1} {
  lappend levels [lmap {west east} [lindex $levels end] { expr {($west + $east) / 2} }]
}
set middle [lindex $levels end 0]
set node_nets [list [add_buffer clock_trunk_root $trunk_master $middle $trunk_y $clock_net]]

set sector_nets {}
for {set level [expr {[llength $levels] - 1}]} {$level > 0} {incr level -1} {
  set child_nets {}
  for {set node 0} {$node < [llength $node_nets]} {incr node} {
    set node_x [lindex $levels $level $node]
    foreach side {0 1} {
      set child [expr {2 * $node + $side}]
      set child_x [lindex $levels $level-1 $child]
      lappend child_nets [branch clock_trunk_${level}_$child $node_x $child_x [lindex $node_nets $node]]
      if {$level == 1} {
        lappend sector_nets [branch clock_sector_$child $node_x $child_x [lindex $node_nets $node]]
      }
    }
  }
  set node_nets $child_nets
}
set pin_y [expr {$strip_top - 2 * $row_height}]
for {set index 0} {$index < [llength $tiles]} {incr index} {
  set pin_net [add_buffer clock_trunk_0_$index $trunk_master [lindex $pins_x $index] $pin_y [lindex $node_nets $index]]
  [[lindex $tiles $index] findITerm clk] connect $pin_net
}

# Sector groups, each behind its own driver in the middle of the group
# The free registers get a leaf tree from the builder. The few clock gates of a sector are driven
# straight from a BUFx16f, since a tree for them as well made the gated registers 20 ps later than
# all others, and the whole block had to wait for them.
set leaf_nets {}
set group_drivers [dict create]
dict for {key iterms} $groups {
  lassign $key sector kind
  set driver [$db findMaster [expr {$kind eq "gated" ? "BUFx16f_ASAP7_75t_$clock_vt" : $delay_cell}]]
  set x [expr {round([mean [lmap iterm $iterms { lindex [center [[$iterm getInst] getBBox]] 0 }]])}]
  set driver_net [add_buffer clock_${kind}_$sector $driver $x $trunk_y [lindex $sector_nets $sector]]
  foreach iterm $iterms { $iterm connect $driver_net }
  if {$kind eq "free"} { lappend leaf_nets [$driver_net getName] }
  dict set group_drivers $key $driver_net
}

# Ring clock
# The ring's registers sit at the centre, some 600 um from their clock pin on the west edge, so the
# clock runs there on a trunk of its own, two rows above the main one, before its leaf tree.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_loads [lmap iterm [$ring_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set ring_x [expr {round([mean [lmap iterm $ring_loads { lindex [center [[$iterm getInst] getBBox]] 0 }]])}]
foreach iterm $ring_loads { $iterm disconnect }
set ring_leaf [branch clock_ring [lindex [center [$ring_port getBBox]] 0] $ring_x $ring_net \
  [expr {$trunk_y + 2 * $row_height}]]
foreach iterm $ring_loads { $iterm connect $ring_leaf }
lappend leaf_nets [$ring_leaf getName]

# Trunk cells are placed first, so that the leaf trees grow around them
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|sector|ring)_} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Trunk wires at twice the spacing
# The wires that end on a tile pin keep the default rule, since the tile's abstract blocks every
# layer right up to the pin. Twice the width breaks the rectangle-only rule of M5 at the turns.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk|sector|ring)_} [$net getName]]} continue
  set on_tile 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set on_tile 1 }
  }
  if {!$on_tile} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# Leaf trees
# The gated nets are listed too, or they get no tree. The clock pin slew limit is 60 ps at TT.
# Held to 60 ps at SS, four leaf pins still reached 63 ps at TT on the routed wires, so the builder
# is held to 50 ps.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The builder's wire repair (-repair_clock_nets) is left out, because it buffers the wires from the
# clock pin to each leaf root, which here are the trunk's, and once the hold buffers were barred from
# repairs it put ten SLVT buffers into the trunk and moved the east tile pins 10 ps.
configure_cts_characterization -max_slew 50
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join $leaf_nets] \
  -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt] \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none
detailed_placement

# Sparse leaves
# The FIFO entries are placed bit by bit beside their data, so the 112 registers of an entry spread
# over 190 um, and the builder's leaves held up to 19 of them over 40 to 75 um. On the routed top
# their clock pins reached 73 ps at SS and 68 ps at TT (limit 60 ps at TT), and the builder's own
# slew target does not shorten them. In every tree with a leaf over 50 ps at SS here, each leaf is cut
# into runs at most 20 um wide, each behind its own buffer, so that the whole tree gains one stage.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
    lappend pins $iterm
  }
  return $pins
}
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [register_clock_pins $net]]} { lappend leaves $net }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^BUF} $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $leaves
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set leaf_buffers 0
foreach root $leaf_nets {
  set leaves [tree_leaves [$block findNet $root]]
  set worst 0
  foreach leaf $leaves {
    foreach iterm [register_clock_pins $leaf] {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
    }
  }
  if {$worst <= 50} continue
  foreach leaf $leaves {
    set sinks [lsort -integer -index 1 [lmap iterm [register_clock_pins $leaf] {
      list $iterm [lindex [center [[$iterm getInst] getBBox]] 0]
    }]]
    set runs {}
    set run {}
    foreach sink $sinks {
      if {[llength $run] && [lindex $sink 1] - [lindex $run 0 1] > [dbu 20]} {
        lappend runs $run
        set run {}
      }
      lappend run $sink
    }
    lappend runs $run
    foreach run $runs {
      set x [expr {round([mean [lmap sink $run { lindex $sink 1 }]])}]
      set y [expr {round([mean [lmap sink $run { lindex [center [[[lindex $sink 0] getInst] getBBox]] 1 }]])}]
      incr leaf_buffers
      insert_buffer -load_pins [lmap sink $run { pin_name [lindex $sink 0] }] -buffer_cell BUFx6f_ASAP7_75t_$clock_vt \
        -location [list [um $x] [um $y]] -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_${leaf_buffers}_clk
    }
  }
  utl::info FLW 83 [format "%s: leaves up to %.1f ps, cut into runs of at most 20 um" $root $worst]
}
utl::info FLW 84 "$leaf_buffers leaf buffers"
detailed_placement

# Balance
# Each tile pin is to see the clock a tile insertion ahead of the top's registers. Delay buffers go
# in at the root of whichever group or tile pin is early, a few rounds, each measured afresh on the
# legalized placement.
set_propagated_clock [all_clocks]
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The target is set once, from the tree as built: the tile pins' mean plus the tile insertion, or the
# latest group if that is later. A BUFx4 stage adds about 30 ps at SS, and a stage goes in where a
# group or pin is 21 ps or more short. It goes in ahead of the group's driver or the pin's last trunk
# buffer, which keeps driving the wire beyond.
set step 30.0
set added 0
# Each clock gate is balanced on its own, since the trees behind the gates of one sector differ by up
# to 100 ps, and the flags reach the D pins of the gated registers late in the cycle.
proc measure {} {
  global tiles registers gate_registers pin_arrivals group_arrivals gate_arrivals
  set pin_arrivals [lmap tile $tiles { arrival "[$tile getName]/clk" }]
  set group_arrivals [dict map {key pins} $registers { mean [lmap pin $pins { arrival $pin }] }]
  set gate_arrivals [dict map {gate pins} $gate_registers { mean [lmap pin $pins { arrival $pin }] }]
}
estimate_parasitics -placement
measure
set target [expr {max([mean $pin_arrivals] + $tile_insertion, [tcl::mathfunc::max {*}[dict values $group_arrivals]],
  [tcl::mathfunc::max {*}[dict values $gate_arrivals]])}]

for {set round 1} {$round <= 5} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
    measure
  }
  set moves {}
  dict for {key value} $group_arrivals {
    if {[lindex $key 1] eq "free"} { lappend moves [list group $key [expr {$target - $value}]] }
  }
  dict for {gate value} $gate_arrivals {
    lappend moves [list gate $gate [expr {$target - $value}]]
  }
  # The tile pins all take the stages that their mean shortfall calls for, so that they keep the balance
  # of the trunk among themselves. Counted pin by pin, a shortfall near the 21 ps threshold gave some
  # pins a stage and others none: on the derivative's fourth tile, whose insertion fell to 209 ps, the
  # pins went from within 2 ps to 280.9 to 311.0 ps, and hold repair at the tree stage ran out of buffers
  # on the raw inputs of the late tiles. Where every pin's own count is the same, this count equals it.
  set tile_short [expr {$target - $tile_insertion - [mean $pin_arrivals]}]
  foreach tile $tiles {
    lappend moves [list tile $tile $tile_short]
  }
  set inserted 0
  foreach move $moves {
    lassign $move kind key short
    set count [expr {int(floor($short / $step + 0.3))}]
    if {$count <= 0} continue
    if {$kind eq "group"} {
      set driver [[[dict get $group_drivers $key] getFirstOutput] getInst]
      set where [list -load_pins [list "[$driver getName]/A"]]
    } elseif {$kind eq "gate"} {
      set driver [$block findInst $key]
      set where [list -load_pins [list "$key/CLK"]]
    } else {
      set driver [[[[$key findITerm clk] getNet] getFirstOutput] getInst]
      set where [list -load_pins [list "[$driver getName]/A"]]
    }
    lassign [center [$driver getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      incr added
      insert_buffer {*}$where -buffer_cell $delay_cell -location [list [um $x] [um $y]] \
        -buffer_name clock_delay_$added -net_name clock_delay_${added}_clk
    }
    incr inserted $count
  }
  utl::info FLW 81 [format "balance round %d: target %.1f ps, %d delay buffers added" $round $target $inserted]
  if {!$inserted} break
  detailed_placement
}

# Fine balance
# What is left is under a delay stage. The driver of each free group takes the size that brings its
# registers closest to the target, judged on at most 50 of them. The drivers of the clock gates
# keep their size, for the slew at the gates.
set sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} { string cat $size _ASAP7_75t_$clock_vt }]
estimate_parasitics -placement
dict for {key net} $group_drivers {
  if {[lindex $key 1] ne "free"} continue
  set pins [dict get $registers $key]
  set stride [expr {max(1, [llength $pins] / 50)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} { lappend sample [lindex $pins $index] }
  set driver [[$net getFirstOutput] getInst]
  set best {}
  foreach size $sizes {
    replace_cell [$driver getName] $size
    set error [expr {abs([mean [lmap pin $sample { arrival $pin }]] - $target)}]
    if {![llength $best] || $error < [lindex $best 1]} { set best [list $size $error] }
  }
  replace_cell [$driver getName] [lindex $best 0]
}
detailed_placement
estimate_parasitics -placement
measure
utl::info FLW 82 [format "balanced: target %.1f ps, tile pins %.1f to %.1f ps, groups %.1f to %.1f ps, %d delay buffers" \
  $target [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] \
  [tcl::mathfunc::min {*}[dict values $group_arrivals]] [tcl::mathfunc::max {*}[dict values $group_arrivals]] $added]

# Insertion and skew as built, at SS with placement parasitics
estimate_parasitics -placement
set stream [open $report_dir/4_2_tree_latency.rpt w]
puts $stream [format "tile insertion from the view: %.1f ps" $tile_insertion]
foreach tile $tiles {
  puts $stream [format "%-22s clock pin %7.1f ps" [$tile getName] [arrival "[$tile getName]/clk"]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin "[$inst getName]/CLK"
    lappend gate_slews [get_property [get_pins $pin] slew_max_rise]
  }
}
puts $stream [format "clock gate pins, worst slew %.1f ps" [tcl::mathfunc::max {*}$gate_slews]]
dict for {key pins} $registers {
  set values [lmap pin $pins { arrival $pin }]
  puts $stream [format "sector %d %-6s %5d registers %7.1f to %7.1f ps, mean %7.1f ps" [lindex $key 0] [lindex $key 1] \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
dict for {gate pins} $gate_registers {
  set values [lmap pin $pins { arrival $pin }]
  puts $stream [format "gate %-40s %5d registers %7.1f to %7.1f ps, mean %7.1f ps" $gate \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
close $stream
report_clock_skew -setup
report_cts

global_connect
write_db $build_dir/4_2_tree.odb
