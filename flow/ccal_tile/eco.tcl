# Tile stage: timing ECO on the routed database, with its extracted parasitics

read_db $::env(IN_DB)
set spef $::env(SPEF)
source flow/ccal_tile/clocked_setup.tcl

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The fanout count is left out because it crashes this OpenSTA (CheckFanouts::check), and neither
# the kit nor the constraints set a fanout limit.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 70 [format "routed slack %.1f ps setup, %.1f ps hold, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && !$electrical} {
  utl::info FLW 71 "nothing to repair, the routed database passes unchanged"
  write_db $::env(OUT_DB)
  return
}

# Pins and places of every signal net, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set shapes [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
  }
  return $shapes
}
set before [net_shapes $block]

# Repair
# The fillers make room for new cells and come back before routing, as in the main flow.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
source flow/ccal_tile/fillers.tcl
filler_placement $fillers
global_connect

# Every touched net loses its wires, so that the router takes it afresh rather than patching old shapes.
set rerouted 0
dict for {name pins} [net_shapes $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 72 "$rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

# The router can stop on a pin that the old wires of an untouched net leave without access (DRT-1231).
# That net loses its wires too and the route starts again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1} message]
  set route_log [utl::redirectStringEnd]
  puts -nonewline $route_log
  if {!$failed} break
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error $message
  }
  set net [[$block findITerm $pin] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::info FLW 73 "[$net getName] loses its wires for pin access at $pin"
}

# A violation between a new wire and an old one can stay through every iteration, since the router
# keeps the old net's wires. Both nets of each violation lose their wires and are routed again.
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  set report [open $::env(REPORT_DIR)/eco_drc.rpt]
  set offenders [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  foreach name $offenders {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} { utl::error FLW 75 "no net [string range $name 4 end] in the database" }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 74 "$violations violations, so their [llength $offenders] nets are routed again"
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}
if {$violations} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  utl::error FLW 76 "$violations routing violations after the ECO, see $::env(REPORT_DIR)/eco_drc.rpt"
}

write_db $::env(OUT_DB)
