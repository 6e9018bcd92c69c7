# Tile stage: global placement, timing and routability driven
read_db $::env(IN_DB)
source flow/ccal_tile/timing_setup.tcl

# Target density a little above the 58% start, so the placer spreads the adder slices evenly
global_placement -timing_driven -routability_driven -density 0.66
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
