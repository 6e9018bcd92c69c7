# Tile stage: detailed route

read_db $::env(IN_DB)
set_routing_layers -signal M2-M6 -clock M4-M6

detailed_route \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -verbose 1

write_db $::env(OUT_DB)
