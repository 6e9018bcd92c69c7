# Tile stage: decap and filler in every gap of every row, taps kept

read_db $::env(IN_DB)

# Filled before detailed routing, so that the router sees the decaps' first-metal shapes and keeps its
# wires and vias clear of them.
source flow/ccal_tile/fillers.tcl
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
