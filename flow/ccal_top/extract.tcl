source [file join [file dirname [info script]] setup.tcl]

# Parasitics of a routed stage, in a session of their own: extraction drops the router's patches from
# the database in memory, so a stage that extracts and then writes its database would lose them.
read_db $build_dir/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
