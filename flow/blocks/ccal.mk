# The released block: 40 columns a tile
TILE_NAME := ccal_tile
TOP_NAME := ccal_top
BLOCK_DEFINES :=

# Hold margin on the raw inputs in the tile's flow alone (ps)
TILE_RAW_HOLD_MARGIN := 0

# Setup margin on the raw inputs in the tile's flow alone (ps): the neighbours' clock at 600 ps at SS less
# the block's mean clk arrival, about 500 ps (tile pin 265.8 ps at the top's global route in release run 06,
# and 233.7 ps more to the mean port register of its tile). Without it, run 06's tile kept +315.8 ps on its
# own budget for raw_valid, but its path to the capture clock gates took 393 ps, and the top read -45.0 ps
# for raw_valid at global route against the neighbours' clock (release run 05, by chance: +29.0 ps).
TILE_RAW_SETUP_MARGIN := 100

# Coverage runs in CI from the RTL freeze on
CI_COVERAGE := 1

# Tolerance of the tile clock pins at SS, to which the first routed ECO round balances them by Vt (ps, 0 for none)
TOP_TRUNK_BALANCE_PS := 0

# Threshold voltage of the clock tree's buffers: the tile's tree and the top's trunk
CLOCK_TREE_VT := L

# Balanced trees for the tile's wide decoded broadcasts (wide_trees.tcl): empty for none
TILE_WIDE_TREES :=

# Width, spacing and pitch of the tile's M7 supply straps (um)
TILE_M7_STRAP := 0.544 0.128 10.8

# Routed repair in the tile's ECO when Vt swaps leave misses (1), or the misses go on to sign-off (0)
TILE_ECO_ROUTE := 1

# Register sinks of the tile's clock tree: registers a leaf buffer and the largest cluster diameter (um)
TILE_CTS_SINK_CLUSTER := 20 30

# Hold slack below which the tile's ECO walks a path back to a cell it can make one Vt slower (ps)
TILE_ECO_HOLD_FLOOR := 0

# Setup slack target of the Vt stage's setup step (ps), or off: off, since the release's tile routes with
# its setup met and repairs the rest in the ECO's routed repair
TILE_ECO_SETUP_VT := off

# Routing of the nets at markers that a fresh router check finds after the ECO (1), or none (0)
TILE_DRC_REPAIR := 0

# Margin of the ABC mapper's delay target over the best delay that the mapper finds, in percent
# (flow/ccal_tile/synth.tcl). With no margin every column is mapped for the shortest delay, which
# gave 5,737.5 um2 of cells and 59.7% of the core at the start of placement, over the outline's
# 58% +- 1. A margin of 24% gave 58.5% and +154 ps of setup slack at global placement.
TILE_ABC_RELAX := 24
