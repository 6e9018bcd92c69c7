# Tile stage: well taps and end caps
read_db $::env(IN_DB)

# A tap every 25 um in each row, staggered row to row, keeps every cell well within the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUT_DB)
