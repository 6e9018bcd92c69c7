# Tile stage: clock tree from the clk pin at the middle of the south edge

read_db $::env(IN_DB)

# The tree is built at the slow corner alone. With the fast library loaded too, the builder
# finds no layout for its dummy-load inverter and stops (CTS-0118).
set corners SS
source flow/common/libraries.tcl
read_sdc constraints/$::env(TILE_NAME)_func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
estimate_parasitics -placement

# Tree
# The 320 clock gates are sinks of the root tree, which counts the latency of the flops behind each gate,
# so gated and free flops are balanced by the same tree.
# The buffers' threshold voltage is the design's (CLOCK_TREE_VT).
# Register sinks are clustered by the design's size and diameter (TILE_CTS_SINK_CLUSTER): the diameter
# sets how many leaf buffers the ungated registers' tree has, and so how deep it branches.
set vt $::env(CLOCK_TREE_VT)
lassign $::env(TILE_CTS_SINK_CLUSTER) cluster_size cluster_diameter
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# Registers on branch nets
# The builder leaves a register here and there on a net that drives leaf buffers across half the tile.
# On release run 06's tile such a register (u_command.update_code[6]) read 82 ps of clock slew at TT
# after routing, against 60, while every register behind a leaf buffer stayed under 40. Each one moves
# to the nearest leaf buffer on the same net, which also gives it the latency of its neighbours.
# Clock gates stay where they are, since the builder balances them with delay buffers beside them.
proc is_register {master} {
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} continue
      set drives_registers 0
      foreach sink [$out_net getITerms] {
        if {![$sink isOutputSignal] && [is_register [[$sink getInst] getMaster]]} { set drives_registers 1; break }
      }
      if {$drives_registers} { lappend leaves $inst }
    }
  }
  if {![llength $registers] || ![llength $leaves]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    utl::info FLW 140 [format "%s moves from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] [$leaf_net getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
}
utl::info FLW 141 "$moved registers moved from branch nets to leaf buffers"

detailed_placement
check_placement -verbose

# Tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

write_db $::env(OUT_DB)
