# Tile abstract for the top: pins, supply pins on M7 and blockages of the layers in use
read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
