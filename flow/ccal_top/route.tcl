source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M5-M7

detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $build_dir/5_2_route_maze.log \
  \
  -drc_report_iter_step 5 \
  -verbose 1

# A routing with violations left is kept under another name, for a look at them
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  write_db $build_dir/5_2_route_failed.odb
  utl::error FLW 90 "$violations routing violations remain, see $report_dir/5_2_route_drc.rpt"
}
write_db $build_dir/5_2_route.odb
