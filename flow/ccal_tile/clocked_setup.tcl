# Tile timing session once the tree is built: slow and fast Liberty, propagated clocks, port budgets against the tree

set corners {SS FF}
source flow/common/libraries.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# The kit's hold buffers (HB1xp67 to HB4xp67) are freed for hold repair, since one of them replaces
# two or three plain buffers on the short shift and port paths.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

# Parasitics before the constraints, so that the budgets' reference register is picked on real clock arrivals.
# A routed stage names its extracted parasitics in spef. The resizer then works on those alone, since a
# placement estimate under them leaves it in a mixed state that it refuses (EST-0104).
if {[info exists spef]} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$::env(TILE_NAME)_func.sdc
set_propagated_clock [all_clocks]

# Raw-input hold margin, in the flow alone
# The raw inputs' hold budget counts from the block's mean clk arrival, but a tile whose clk pin is
# the latest of the eight sees its raw codes that much earlier. The derivative repairs them against
# a minimum input delay below zero, so that the flat block keeps its hold margin at every tile.
set raw_hold_margin $::env(TILE_RAW_HOLD_MARGIN)
if {$raw_hold_margin > 0} {
  set_input_delay {*}[at_mean_arrival clk] -min -$raw_hold_margin [get_ports {raw_code[*] raw_valid}]
}

# Raw-input setup margin, in the flow alone
# The raw inputs come from the capture strip, whose registers the clock reaches 600 ps after the block
# pin at SS, but their budget (350 ps) counts from the block's mean clk arrival, which sits earlier
# (475 ps on the derivative's second pass). The derivative's tile meets its raw inputs' setup against
# a maximum input delay later by the difference, so that its own repair sees the window that the top's
# neighbour timing judges.
set raw_setup_margin $::env(TILE_RAW_SETUP_MARGIN)
if {$raw_setup_margin > 0} {
  set_input_delay {*}[at_mean_arrival clk] -max [expr {350 + $raw_setup_margin}] [get_ports {raw_code[*] raw_valid}]
}

# Broadcast nets are held to 64 loads in the flow alone. On wider nets the router's detours left the
# far-end slew up to twice the global-route estimate (393 ps against the kit's 320 ps).
set_max_fanout 64 [current_design]

# scan_en is left free in the flow, so the shift paths between neighbouring flops get hold repair too.
# Sign-off holds it in each mode by the case analysis of that mode's SDC.
unset_case_analysis [get_ports scan_en]
