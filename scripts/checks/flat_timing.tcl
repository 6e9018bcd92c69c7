# Flat setup at SS or hold at FF in one mode, with the worst paths across the tile boundary

source scripts/checks/flat.tcl

set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set shown 10
set failures 0

# Scan inputs in func
#
# The SI pins of the scan flops are false paths in func. The kit's scan flop checks SI against the
# clock whatever SE is, so every scan hop would be timed at 1 GHz, and the lock-up latches ahead of
# the tiles' chains, which launch at the falling edge, would miss it although the flop takes D while
# scan_en is held low. The exception covers only flops whose SE the case analysis holds at 0, and a
# flop whose SE is not held there fails the check.
if {$mode eq "func"} {
  set registers [all_registers -edge_triggered -cells]
  set enables {}
  foreach pin [get_pins -of_objects $registers -filter "lib_pin_name == SE"] {
    dict set enables [get_full_name [$pin instance]] $pin
  }
  set excepted {}
  set free {}
  foreach pin [get_pins -of_objects $registers -filter "lib_pin_name == SI"] {
    set flop [get_full_name [$pin instance]]
    set value [expr {[dict exists $enables $flop] ? [sta::pin_sim_logic_value [dict get $enables $flop]] : "missing"}]
    if {$value eq "0"} {
      lappend excepted $pin
    } else {
      lappend free "$flop (SE $value)"
    }
  }
  if {![llength $excepted] && ![llength $free]} {
    fail "no scan flop in the flat block, so the netlists are not the scanned ones"
  }
  set flops [expr {[llength $excepted] + [llength $free]}]
  if {[llength $free]} {
    puts "FAIL SE not held at 0 in func on [llength $free] of $flops scan flops, whose SI pins stay timed: [join [lrange $free 0 2] {, }]"
    incr failures
  } else {
    puts "PASS SE held at 0 in func on all $flops scan flops, whose SI pins are false paths"
  }
  if {[llength $excepted]} {
    set_false_path -to $excepted
  }
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

# Paths through a tile pin, so from the top or a neighbour into a tile, or out of one
set boundary [get_pins -of_objects [get_cells -filter "ref_name == $tile_name"]]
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
if {$failures} {
  exit 1
}
