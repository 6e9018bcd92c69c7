# Tile timing session: slow and fast Liberty, the functional constraints, routing layers and dont-use cells

set corners {SS FF}
source flow/common/libraries.tcl
read_sdc constraints/$::env(TILE_NAME)_func.sdc

# Signals stay on M2 to M6 because M7 belongs to the supply pins, and the tree uses M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6

# Cells the flow may not add
# DFFHQx4 has no scan twin, and the kit's x1p, xp, SDF and ICG cells are kept out as in synthesis.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
