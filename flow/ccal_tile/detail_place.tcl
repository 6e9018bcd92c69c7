# Tile stage: electrical and setup repair, then legal placement
read_db $::env(IN_DB)
source flow/ccal_tile/timing_setup.tcl
estimate_parasitics -placement

# Port buffers
# buffer_ports skips scan_en because case analysis holds it, so that one is inserted by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer

# Slew, capacitance and fanout (scan_en and raw_valid reach thousands of pins)
repair_design

# Setup, with the clock still ideal
# The margin of 50 ps is kept for the tree's skew and the routed parasitics, which placement does not see.
repair_timing -setup -setup_margin 50 -repair_tns 100

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(OUT_DB)
