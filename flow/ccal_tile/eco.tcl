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
set cells_file [file rootname $::env(OUT_DB)].cells
if {$setup_slack >= 0 && $hold_slack >= 0 && !$electrical} {
  utl::info FLW 71 "nothing to repair, the routed database passes unchanged"
  close [open $cells_file w]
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
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Room for the new and resized cells
# Only the fillers within 2 um of them are taken out, and every other cell is locked, so that the
# router's wires stay valid everywhere else.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set reach [ord::microns_to_dbu 2.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Plain fillers close the gaps. A decap's first-metal shapes there would sit beside wires that the
# ECO route holds fixed, where the router does not check them.
set plain_fillers {}
foreach vt {L R SL} {
  lappend plain_fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $plain_fillers
global_connect

# The ECO route reads the changed cells from a list beside the database
set cells [open $cells_file w]
foreach inst $changed { puts $cells [$inst getName] }
close $cells

# Every touched net loses its wires, so that the ECO route takes it afresh
set rerouted 0
dict for {name pins} [net_shapes $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 72 "[llength $changed] cells new or resized, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

write_db $::env(OUT_DB)
