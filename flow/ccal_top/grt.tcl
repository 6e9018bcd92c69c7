source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
load_stage 4_cts {SS FF} placement
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $build_dir/reports

# scan_en is let go during the repairs, as in the clock tree stage
unset_case_analysis [get_ports scan_en]

# Signals on M2 to M7, the tree on M5 to M7, so that its long runs along the strip take M6.
# M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router takes the most critical tenth of the nets first and keeps them on the upper, less
# resistive layers. Without that the tile flags ran 500 um to the merge on M2 to M4 and lost 180 ps.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose \
  -resistance_aware -critical_nets_percentage 10

# Repairs with global-route parasitics, each followed by an incremental route of what moved
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

# The setup margin covers what detailed routing takes from the long flag wires to the merge: on the
# first block routed with a 10 ps margin the worst path went from +18.5 ps here to -37.4 ps routed.
estimate_parasitics -global_routing
constrain_neighbours
repair_timing -setup -setup_margin 60 -repair_tns 100
repair_hold -hold_margin 10 -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt
check_placement -verbose

global_connect
write_db $build_dir/5_1_grt.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/5_1_grt_summary.rpt
report_tns -max >> $report_dir/5_1_grt_summary.rpt
report_worst_slack -min >> $report_dir/5_1_grt_summary.rpt
report_tns -min >> $report_dir/5_1_grt_summary.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_grt_drv.rpt
