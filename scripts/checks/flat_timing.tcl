# Flat setup at SS or hold at FF in one mode, with the worst paths across the tile boundary

source scripts/checks/flat.tcl

set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set shown 10

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

# Paths through a tile pin, so from the top or a neighbour into a tile, or out of one
set boundary [get_pins -of_objects [get_cells -filter "ref_name == ccal_tile"]]
set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $shown -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no $check path crosses a tile boundary"
}
puts [format "%s %s in %s: WNS %.1f ps, TNS %.1f ps" $check $corner $mode $worst $total]
puts "  worst paths across the tile boundary:"
foreach end $paths {
  set start [[[$end path] start_path] pin]
  puts [format "  %8.1f ps  %s -> %s" [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
}
report_checks -through $boundary -path_delay $side -group_path_count $shown -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work/${check}_${corner}_${mode}_boundary.rpt
report_checks -path_delay $side -group_path_count $shown -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work/${check}_${corner}_${mode}.rpt
puts "  paths in $work/${check}_${corner}_${mode}.rpt and ${check}_${corner}_${mode}_boundary.rpt"

if {$worst < 0} {
  puts "FAIL $check at $corner in $mode: worst slack [format %.1f $worst] ps"
  exit 1
}
puts "PASS $check at $corner in $mode"
