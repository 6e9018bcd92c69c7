source [file join [file dirname [info script]] timing.tcl]

# Timing ECO on the routed database
# Parasitics are extracted from the routing, the last setup and hold misses are repaired, and only
# the nets that the repair touched are routed again. The repair judges the nets that it reroutes on
# global-route estimates, so a second round runs on the first one's extracted routing (ECO_INPUT and
# ECO_OUTPUT name the stages).
set ::clock_tree_built 1
set input_stage $::env(ECO_INPUT)
set output_stage $::env(ECO_OUTPUT)
load_stage $input_stage {SS FF} extracted
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M5-M7

proc timing_summary {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
}

# Cells, their places and their connections before the repair, so that swapped pins count too
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "" : [$net getId]} }]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

timing_summary $report_dir/${output_stage}_before.rpt
unset_case_analysis [get_ports scan_en]
constrain_neighbour_hold
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 95 [format "routed, with scan_en free: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $electrical]

# The repair keeps margins, because sign-off's extraction of the rerouted nets can take back a few ps,
# and flat timing reads hold into a tile pin up to 6 ps worse than the tile's view
set setup_margin [sta::time_ui_sta 10]
set hold_margin [sta::time_ui_sta 10]
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $electrical} {
  set before [snapshot]
  global_route -start_incremental
  if {$electrical} { repair_design -slew_margin 10 -cap_margin 10 }
  if {$setup_slack < $setup_margin} { repair_timing -setup -setup_margin 10 -repair_tns 100 }
  if {$hold_slack < $hold_margin} { repair_hold -hold_margin 10 -setup_margin 0 }

  # Only new and changed cells move in legalization
  set after [snapshot]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Nets on a changed cell lose their wires and are routed again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -resistance_aware

  # The router can stop on a pin of an untouched net that it finds no access to now (DRT-1231).
  # That net loses its wires as well and the routing is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} break
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set net [[$block findITerm $pin] getNet]
    utl::info FLW 98 "no access to $pin, so [$net getName] is routed again too"
    dict set nets [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 96 "[llength $changed] cells changed, [dict size $nets] nets routed again"

  # A violation between a new wire and an old one can stay through every iteration, since the router
  # keeps the old net's wires. Both nets of each violation lose their wires and are routed again, and
  # if that is not enough every signal and clock net is routed again on its guides.
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    set report [open $report_dir/${output_stage}_drc.rpt]
    set offenders [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    foreach name $offenders {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} { utl::error FLW 100 "no net [string range $name 4 end] in the database" }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 99 "$violations violations, so their [llength $offenders] nets are routed again"
    detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
  }
  if {$violations} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 101 "$violations violations are left, so every net is routed again"
    detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
  }
  if {$violations} {
    write_db $build_dir/${output_stage}_failed.odb
    utl::error FLW 97 "$violations routing violations after the ECO, see $report_dir/${output_stage}_drc.rpt"
  }
}

# The database is written ahead of the extraction for the report, which drops the router's patches
write_db $build_dir/$output_stage.odb
if {[info exists changed]} {
  read_extracted $build_dir/$output_stage.spef {SS FF}
}
set_case_analysis 0 [get_ports scan_en]
timing_summary $report_dir/${output_stage}_after.rpt
