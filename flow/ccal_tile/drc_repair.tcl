# Tile stage: routing markers that the route's own last check missed

# A fresh run of the router's checker can find a marker that the last iteration of the route did not
# report (the derivative's tile run 04: one M3 corner spacing at a scan-enable pin, found by sign-off's
# routing check). Every signal net of such a marker loses its wires and is routed again.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# Signal nets named by the markers of a checker report
proc marker_nets {block report_file} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 131 "no net $name in the database ($report_file)" }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set nets $name $net
  }
  return $nets
}

proc marker_count {report_file} {
  set report [open $report_file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

set check_file $::env(REPORT_DIR)/drc_check.rpt
drt::check_drc -output_file $check_file
set markers [marker_count $check_file]
set nets [marker_nets $block $check_file]
utl::info FLW 132 "fresh check: $markers markers on [dict size $nets] routed signal nets"

if {[dict size $nets]} {
  dict for {name net} $nets {
    utl::info FLW 133 "$name loses its wires"
    odb::dbWire_destroy [$net getWire]
  }

  # The clock nets' double-spacing rule comes off first, as in the ECO's routed repair: with it, a
  # router restarted on the routed tile finds thousands of markers on the finished clock wires.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  detailed_route -output_drc $::env(REPORT_DIR)/drc_repair.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    write_db [file rootname $::env(OUT_DB)]_failed.odb
    utl::error FLW 134 "$violations routing violations after the repair, see $::env(REPORT_DIR)/drc_repair.rpt"
  }

  drt::check_drc -output_file $::env(REPORT_DIR)/drc_check_after.rpt
  utl::info FLW 135 "fresh check after the repair: [marker_count $::env(REPORT_DIR)/drc_check_after.rpt] markers"
}

write_db $::env(OUT_DB)
