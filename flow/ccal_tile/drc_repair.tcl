# Tile stage: routing markers that the route's own last check missed

# A fresh run of the router's checker can find a marker that the last iteration of the route did not
# report (the derivative's tile run 04: one M3 corner spacing at a scan-enable pin, found by sign-off's
# routing check). Every signal net of such a marker loses its wires and is routed again.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# Markers of a checker report: type, layer, box in um and net names
proc read_markers {report_file} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set markers {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {^[ \t]*([^\n]*[^ \t\n])} $entry -> type]} { utl::error FLW 136 "unreadable marker in $report_file" }
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $entry -> x0 y0 x1 y1 layer]} {
      utl::error FLW 137 "marker without a box in $report_file"
    }
    set nets [lmap {-> name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
    lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
  }
  return $markers
}

proc overlaps {a b} {
  lassign $a type layer x0 y0 x1 y1
  lassign $b other_type other_layer u0 v0 u1 v1
  expr {$type eq $other_type && $layer eq $other_layer && $u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1}
}

# Check in strips
# A check of the whole tile at once took 42.8 GB on release run 06's tile, a 30 um strip 9.1 GB. The strips
# overlap by 2 um, and a marker that two strips report counts once.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set check_file $::env(REPORT_DIR)/drc_check.rpt
set markers {}
for {set x [expr {[$die xMin] - 2 * $dbu}]} {$x < [$die xMax]} {incr x [expr {22 * $dbu}]} {
  drt::check_drc -box [list $x [expr {[$die yMin] - 2 * $dbu}] [expr {$x + 24 * $dbu}] [expr {[$die yMax] + 2 * $dbu}]] \
    -output_file $check_file
  foreach marker [read_markers $check_file] {
    if {$marker ni $markers} { lappend markers $marker }
  }
}

# A check of the whole tile also reports markers at the edges of its own work tiles that are not there,
# and a window of 18 um finds the same ones. Markers are therefore grouped by position to 1 um, each group
# is checked again in a window of 2 um around it, and a marker counts only if that check finds it too.
set groups [dict create]
foreach marker $markers {
  lassign $marker type layer x0 y0
  dict lappend groups [list [expr {round($x0)}] [expr {round($y0)}]] $marker
}
set confirmed {}
set local_file $::env(REPORT_DIR)/drc_local.rpt
dict for {position members} $groups {
  set xs {}
  set ys {}
  foreach marker $members {
    lassign $marker type layer x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set box [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - 2}] [expr {[tcl::mathfunc::min {*}$ys] - 2}] \
                            [expr {[tcl::mathfunc::max {*}$xs] + 2}] [expr {[tcl::mathfunc::max {*}$ys] + 2}]] {
    expr {int(round($value * $dbu))}
  }]
  drt::check_drc -box $box -output_file $local_file
  set local [read_markers $local_file]
  foreach marker $members {
    foreach other $local {
      if {[overlaps $marker $other]} { lappend confirmed $marker; break }
    }
  }
}

set nets [dict create]
foreach marker $confirmed {
  lassign $marker type layer x0 y0 x1 y1 names
  utl::info FLW 138 "$type on $layer at ($x0, $y0): $names"
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 131 "no net $name in the database" }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set nets $name $net
  }
}
utl::info FLW 132 "fresh check: [llength $markers] markers, [llength $confirmed] of them found again in their own window, on [dict size $nets] routed signal nets"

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
}

write_db $::env(OUT_DB)
