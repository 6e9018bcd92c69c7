# Tile stage: global route, then repair on its parasitics

read_db $::env(IN_DB)
source flow/ccal_tile/clocked_setup.tcl

# M2 is held back more than the platform's quarter, since the cells' pins are reached through it and
# the detailed router spent most of its time on M2 end-of-line conflicts. The upper layers have room.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.25

pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt \
  -verbose

# Repair on routed parasitics, then route again what legalization moved
estimate_parasitics -global_routing
# The margins cover the change from global-route estimates to extracted wires, which cost the first
# routed tile 13 ps of setup slack, and a 20% slew margin for the same reason.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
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
