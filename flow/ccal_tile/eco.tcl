# Tile stage: timing ECO on the routed database, with its extracted parasitics

read_db $::env(IN_DB)
source flow/ccal_tile/clocked_setup.tcl
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 70 [format "routed slack %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= 0} {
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
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

write_db $::env(OUT_DB)
