source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_3_pins.odb

# Rows were cut by the macro stage, so no halo here
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y 0

write_db $build_dir/2_4_taps.odb
