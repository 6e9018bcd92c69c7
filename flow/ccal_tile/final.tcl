# Tile stage: final database, DEF, netlist and parasitics, with the closing figures

read_db $::env(IN_DB)
set stem [file rootname $::env(OUT_DB)]

write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $stem.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stem.spef

# Timing on the extracted parasitics
set spef $stem.spef
source flow/ccal_tile/clocked_setup.tcl

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_design_area
