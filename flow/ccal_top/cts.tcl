source [file join [file dirname [info script]] timing.tcl]

# From here on the port budgets count from the registers' real mean arrival, and hold is repaired
# at FF as well as SS.
set ::clock_tree_built 1
load_stage 4_2_tree {SS FF} placement
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M5-M7

# scan_en is let go during the repairs, so that the shift paths between neighbouring flops get hold
# repair too. Sign-off holds it in each mode by that mode's case analysis.
unset_case_analysis [get_ports scan_en]

# The scan stitching left long wires between chain segments
repair_design -slew_margin 20 -cap_margin 20

# Setup, then hold at both corners, with the ports also held to the neighbours' clock
# The hold margin covers the 4 to 6 ps by which flat timing reads hold inside a tile worse than its view.
constrain_neighbours
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_hold -hold_margin 15 -setup_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/4_cts.odb

# Timing after the tree, with placement parasitics and the functional case analysis
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max > $report_dir/4_cts_summary.rpt
report_tns -max >> $report_dir/4_cts_summary.rpt
report_worst_slack -min >> $report_dir/4_cts_summary.rpt
report_tns -min >> $report_dir/4_cts_summary.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_drv.rpt
report_insertion $report_dir/4_cts_insertion.rpt {SS FF}
