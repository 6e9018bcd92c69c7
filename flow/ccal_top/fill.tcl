source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_3_eco.odb

# Plain fillers only, since decaps next to routed wires can break their spacing
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build_dir/5_4_fill.odb
