# Tile step: parasitics of a routed database, for the stage that follows

read_db $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
