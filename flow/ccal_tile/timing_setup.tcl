# Tile timing session: slow and fast Liberty, the functional constraints, routing layers and dont-use cells

set corners {SS FF}
source flow/common/libraries.tcl
read_sdc constraints/$::env(TILE_NAME)_func.sdc

# Signals stay on M2 to M6 because M7 belongs to the supply pins, and the tree uses M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6

# Cells the flow may not add
# DFFHQx4 has no scan twin, and the kit's x1p, xp, SDF and ICG cells are kept out as in synthesis.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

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
