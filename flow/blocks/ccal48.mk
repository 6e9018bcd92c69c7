# The 48-column derivative, whose cells are named apart from the release's so that one chip database holds both
TILE_NAME := ccal48_tile
TOP_NAME := ccal48_top
BLOCK_DEFINES := CCAL48 CCAL_COLUMNS=48 CCAL_TILE=ccal48_tile CCAL_TOP=ccal48_top

# Hold margin on the raw inputs in the tile's flow alone (ps): the latest tile clk pin's lead over the
# mean (up to 10 ps with the trunk balanced), the flat block's own 5 ps and 5 ps that a tile loses
# when it is timed flat
TILE_RAW_HOLD_MARGIN := 20

# Setup margin on the raw inputs in the tile's flow alone (ps): the neighbours' clock at 600 ps at SS less the
# block's mean clk arrival. The margin of 125 ps took that arrival at 475.2 ps, from the second pass's
# neighbour timing; top run 07 (on tile run 07) put it at 455.3 ps, and its hand-off check read -4.0 ps on
# the flat block at SS for raw_valid[6] into a tile-6 capture clock gate enable (model +7.4 ps), with
# 20 ps from the port to the tile pin. 600 - 455.3 gives 145 ps. On the second pass the tile's raw_valid
# path, with a 112 ps hold buffer from the hold repair ahead of the capture clock gates, kept 84.2 ps against
# the 350 ps budget; the flat block's raw_valid hold was +299.4 ps in top run 07.
TILE_RAW_SETUP_MARGIN := 145

# Coverage runs in CI from the derivative's RTL freeze on (specification, "48-column derivative", RTL freeze)
CI_COVERAGE := 1

# Tolerance of the tile clock pins at SS, to which the first routed ECO round balances them by Vt (ps)
TOP_TRUNK_BALANCE_PS := 6

# Width, spacing and pitch of the tile's M7 supply straps (um): three pairs of the release's width where the
# release has one, about the metal of the 1.6 um straps that the grid study chose (1.31% on VDD at the top in
# its what-if, against about 1.7% with the release's straps), which broke the 640 nm maximum M7 width
TILE_M7_STRAP := 0.544 0.5 3.6

# Threshold voltage of the clock tree's buffers: the tile's tree and the top's trunk. SLVT, since with
# LVT the first pass's latest register sat at 599.8 ps after the block pin at SS (limit 600), with the
# trunk 300 to 316 ps to the tile pins and the tile's own tree up to 290 ps at placement.
CLOCK_TREE_VT := SL

# Balanced trees for the tile's wide decoded broadcasts (wide_trees.tcl): minimum pins, minimum span (um),
# pins a leaf buffer and leaf buffers a middle buffer. In the first pass the slew repair strung the
# capture select of all 48 columns along the row (ten buffers in series, -4.3 ps at global route).
TILE_WIDE_TREES := 250 100 24 6

# Routed repair in the tile's ECO when Vt swaps leave misses: off. On both passes the router restarted on
# the routed tile began from about 4,200 spacing markers over the whole tile, took 17 minutes an iteration,
# and stopped on pins left without an access point (DRT-1231) in three attempts. Misses after the Vt
# swaps go to sign-off and the pending list until the route is mended.
TILE_ECO_ROUTE := 0

# Register sinks of the tile's clock tree: registers a leaf buffer and the largest cluster diameter (um).
# With the release's 30 um the tree of the ungated registers had 23 leaf buffers, few enough that it stopped
# after one level of branching, so each of its two branch buffers drove 11 and 15 leaf buffers over half the
# tile on one unbuffered net of about 250 um. The far leaves of that net sat up to 65 ps after the mean of the
# port registers on the third pass (limit 50). At 15 um the same registers form 41 clusters and the tree
# branches twice: 23.4 ps at global route where the 30 um tree read 66.5 ps.
TILE_CTS_SINK_CLUSTER := 20 15

# Hold slack below which the tile's ECO walks a path back to a cell it can make one Vt slower (ps): the 5 ps
# that the sign-off run is to keep at FF, so that a clean rebuild keeps it as the release does
TILE_ECO_HOLD_FLOOR := 5

# Setup slack target of the Vt stage's setup step (ps): the tile's aim of +10 ps. Tile run 08, with the
# 145 ps raw-input margin, routed 15.9 ps short into the weight read register and 6.9 ps into a serializer
# register, which the ECO's Vt steps, made for slew and hold, left, and the routed repair is off.
TILE_ECO_SETUP_VT := 10

# Routing of the nets at markers that a fresh router check finds after the ECO: on. On the fourth pass
# sign-off's routing check found one M3 corner spacing at a scan-enable pin that the route's last
# iteration had not reported, and routing its nets again with the clock nets' rule off cleared it.
TILE_DRC_REPAIR := 1

# Margin of the ABC mapper's delay target over the best delay that the mapper finds, in percent
# (flow/ccal_tile/synth.tcl). None: the derivative's tile starts placement at 57.9% of its core
# with the shortest delay target, within its outline's 58% +- 1.
TILE_ABC_RELAX := 0
