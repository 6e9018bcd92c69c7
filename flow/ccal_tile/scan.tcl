# Tile stage: scan flops
read_db $::env(IN_DB)
source flow/common/scan_swap.tcl
write_db $::env(OUT_DB)
