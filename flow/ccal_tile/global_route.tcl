# Tile stage: global route, then repair on its parasitics

read_db $::env(IN_DB)
source flow/ccal_tile/clocked_setup.tcl

# A quarter of every layer is held back for the detailed router's vias and pin access, as in the platform.
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt \
  -verbose

# Repair on routed parasitics, then route again what legalization moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_design_area

write_db $::env(OUT_DB)
