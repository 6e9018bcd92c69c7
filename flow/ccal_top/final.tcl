source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_4_fill.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

set ::clock_tree_built 1
read_libraries {SS FF}
read_extracted $build_dir/6_final.spef {SS FF}
read_sdc $::env(TOP_SDC)

report_worst_slack -max > $report_dir/6_final_summary.rpt
report_tns -max >> $report_dir/6_final_summary.rpt
report_worst_slack -min >> $report_dir/6_final_summary.rpt
report_tns -min >> $report_dir/6_final_summary.rpt
report_design_area >> $report_dir/6_final_summary.rpt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_drv.rpt
report_clock_latency -include_internal_latency > $report_dir/6_final_latency.rpt

# Clock insertion from the block pin to every register, with the tiles' own trees from their views
report_insertion $report_dir/6_final_insertion.rpt {SS FF}

# Instance boxes by kind, for the layout picture
set tile_top [[[lindex [tiles] 0] getBBox] yMax]
set stream [open $build_dir/6_final_boxes.txt w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match FILLER* $master]} continue
  if {$master eq $::env(TILE_NAME)} {
    set kind tile
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^(clock_|clkbuf_|clkload)} [$inst getName]]} {
    set kind clock
  } elseif {[$box yMin] >= $tile_top} {
    set kind buffer
  } else {
    set kind cell
  }
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
