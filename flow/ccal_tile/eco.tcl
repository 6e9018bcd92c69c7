# Tile stage: timing ECO on the routed database, with its extracted parasitics

read_db $::env(IN_DB)
set spef $::env(SPEF)
source flow/ccal_tile/clocked_setup.tcl

# Vt first: a faster or slower flavour of a cell has the same footprint and pins, so it needs no
# new wiring. On run 08's routed tile the misses were six slew violations of up to 7.8 ps (two scan
# flops' far ends) and hold of 3.7 ps on shift paths, which a buffer repair mends only with a detailed
# route of the whole tile (58 minutes). Each driver of a pin over the slew limit takes SLVT, and each
# data pin under the hold margin has its driver one flavour slower (SLVT to LVT, LVT to RVT), unless
# that takes the worst setup slack below 10 ps. The hold margin leaves room for flat timing, which
# reads hold inside a block 4 to 6 ps worse than the block alone.
proc vt_swap {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name]} { return 0 }
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL"} { utl::error FLW 78 "no master $name" }
  $inst swapMaster $new
  return 1
}
proc vt_of {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return [expr {[info exists vt] ? $vt : ""}]
}
set vt_hold_margin 6.0
set vt_setup_floor 10.0

utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators -digits 1
set report [utl::redirectStringEnd]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach one $driver { dict set drivers [get_full_name [get_cells -of_objects $one]] 1 }
}
set faster 0
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[vt_of $inst] ne "SL" && [vt_swap $inst SL]} { incr faster }
}

set slower 0
set kept 0
for {set round 0} {$round < 3} {incr round} {
  # Endpoints are read in full first, since a swap leaves the path objects stale
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $vt_hold_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set swaps 0
  foreach endpoint $endpoints {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set vt [vt_of $inst]
    if {![dict exists {SL L L R} $vt]} continue
    vt_swap $inst [dict get {SL L L R} $vt]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $vt_setup_floor} {
      vt_swap $inst $vt
      incr kept
    } else {
      incr swaps
    }
  }
  incr slower $swaps
  if {!$swaps} break
}

# A data pin still under the design's floor (TILE_ECO_HOLD_FLOOR) whose driver is already RVT (a hold
# buffer on a shift path, as on the derivative's second pass: -0.4 ps at a subtract register's scan input
# behind an RVT HB4) gets the next cell back on its path one Vt slower, up to the startpoint register,
# under the same setup floor. Only pins below the floor take this step, so a tile that the loop above
# leaves clean keeps its result.
set walked 0
set hold_floor $::env(TILE_ECO_HOLD_FLOOR)
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_floor] {
    set chain {}
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      # Ports are left out: a cell pin's name is the instance's and the pin's, joined by a slash.
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
      lappend chain [get_full_name [get_cells -of_objects $pin]]
    }
    lappend cells [lreverse $chain]
  }
  foreach chain $cells {
    foreach name $chain {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set vt [vt_of $inst]
      if {![dict exists {SL L L R} $vt]} continue
      vt_swap $inst [dict get {SL L L R} $vt]
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $vt_setup_floor} {
        vt_swap $inst $vt
        incr kept
        continue
      }
      incr walked
      break
    }
  }
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The fanout count is left out because it crashes this OpenSTA (CheckFanouts::check), and neither
# the kit nor the constraints set a fanout limit.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 70 [format "routed slack %.1f ps setup, %.1f ps hold, %d slew and capacitance violations, after %d drivers to SLVT, %d hold drivers one Vt slower and %d cells further back (%d kept for setup)" \
  $setup_slack $hold_slack $electrical $faster $slower $walked $kept]
if {$setup_slack >= 0 && $hold_slack >= 0 && !$electrical} {
  utl::info FLW 71 "no wire changes, so the database is written without routing"
} elseif {!$::env(TILE_ECO_ROUTE)} {
  # The design's settings turn the routed repair off (flow/blocks): the misses go on to sign-off as they are.
  utl::warn FLW 128 [format "routed repair off for this design: %.1f ps setup, %.1f ps hold and %d slew and capacitance violations stay" \
    $setup_slack $hold_slack $electrical]
} else {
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
  proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
      dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
  }
  set cells_before [cell_states $block]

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

  # Signal nets on the cells beside each new, moved or resized cell lose their wires as well. Their old
  # wires can leave a pin of a cell that did not change without an access point (DRT-1231 on the
  # derivative's first pass, at scan-enable and data pins of registers beside moved cells, one net an
  # attempt, each attempt ten minutes of pin access). The neighbours are the cells in the same row and
  # the rows above and below, within 1 um of the changed cell.
  set margin [ord::microns_to_dbu 1.0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend by_row [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours [dict create]
  dict for {name state} [cell_states $block] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $by_row $r]} continue
      foreach item [dict get $by_row $r] {
        lassign $item xmin xmax other
        if {$xmax >= $x0 && $xmin <= $x1} { dict set neighbours [$other getName] $other }
      }
    }
  }
  set cleared 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  utl::info FLW 77 "[dict size $neighbours] cells beside the changed ones, whose $cleared routed signal nets are routed again"

  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

  # The clock nets keep the tree builder's non-default rule (double spacing). With it, a router restarted
  # on the routed tile found thousands of markers over the whole tile (about 4,200 on the derivative's
  # second pass; 1,467 by 80% of the first iteration on tile run 04's final database), and with the rule
  # taken off the same restart found 1. The finished clock wires stay where they are; new wires keep the
  # default spacing to them.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }

  # The router can stop on a pin that the old wires of an untouched net leave without access (DRT-1231).
  # That net loses its wires too and the route starts again, up to three times.
  # Cells beside the changed ones have lost their wires above, so this is the rare case.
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
}

write_db $::env(OUT_DB)
