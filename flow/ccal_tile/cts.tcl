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

detailed_placement
check_placement -verbose

# Tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

write_db $::env(OUT_DB)
