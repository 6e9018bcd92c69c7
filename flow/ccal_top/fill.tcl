source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_3_vt.odb

# Plain fillers only, since decaps next to routed wires can break their spacing. Every Vt is offered,
# because the placer fills a gap only with the Vt of the cells beside it (DPL-0050).
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

write_db $build_dir/5_4_fill.odb
