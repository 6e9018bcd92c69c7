# Tile stage: setup and hold repair on the built tree, at the slow and fast corners together

read_db $::env(IN_DB)
source flow/ccal_tile/clocked_setup.tcl

# Slew, capacitance and fanout, the scan chains' port wires included
repair_design

# Wide decoded broadcasts get balanced trees in place of the resizer's chains (TILE_WIDE_TREES)
if {[llength $::env(TILE_WIDE_TREES)]} {
  source flow/ccal_tile/wide_trees.tcl
  rebuild_wide_trees {*}$::env(TILE_WIDE_TREES)
}

# Setup, then hold
# The margins cover the routed wires, which placement does not see, and the few ps that the tile
# loses when it is timed flat with the top.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_design_area

write_db $::env(OUT_DB)
