source [file join [file dirname [info script]] timing.tcl]

# Timing ECO on the routed database
# Parasitics are extracted from the routing, the last hold and electrical misses are repaired, and
# only the nets that the repair touched are routed again. The repair judges the nets that it reroutes
# on global-route estimates, so a second round runs on the first one's extracted routing (ECO_INPUT
# and ECO_OUTPUT name the stages).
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

# Tile clock pins balanced by Vt
# Placement estimates put the trunk's tile pins within 2 ps of each other, but the routed trunk
# reached them 27 ps apart at SS in release run 05, and the raw inputs' hold at the latest tile rests
# on that spread. Where the block asks for it, the first round takes the buffers that serve one tile
# alone to a faster or slower Vt of the same footprint, which changes no wire, until the pins lie
# within the tolerance at SS: the latest tile's chain goes faster, or else the earliest tile's slower.
set trunk_tolerance $::env(TOP_TRUNK_BALANCE_PS)
if {$input_stage eq "5_2_route" && $trunk_tolerance > 0} {
  proc pin_arrivals {} {
    lmap tile [tiles] { get_property [get_pins "[$tile getName]/clk"] arrival_max_rise }
  }

  # Buffers between a tile pin and the nearest branch of the trunk
  proc own_buffers {tile} {
    set buffers {}
    set net [[$tile findITerm clk] getNet]
    while {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $buffers
  }

  proc swap_vt {inst faster} {
    set master [[$inst getMaster] getName]
    set ladder {SL L R}
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return 0 }
    set index [expr {[lsearch $ladder $vt] + ($faster ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $ladder]} { return 0 }
    set other [[ord::get_db] findMaster $stem[lindex $ladder $index]]
    if {$other eq "NULL"} { return 0 }
    $inst swapMaster $other
    return 1
  }

  set before [pin_arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}]
  set swaps 0
  set tried {}
  for {set round 0} {$round < 48 && $spread > $trunk_tolerance} {incr round} {
    set arrivals [pin_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set late [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]
    set early [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
    set moves [list [list $late 1] [list $early 0]]
    if {[lindex $arrivals $late] - $mean < $mean - [lindex $arrivals $early]} { set moves [lreverse $moves] }
    set moved 0
    foreach move $moves {
      lassign $move index faster
      foreach inst [own_buffers [lindex [tiles] $index]] {
        if {[dict exists $tried [$inst getName],$faster]} continue
        set master [$inst getMaster]
        if {![swap_vt $inst $faster]} continue
        set after [pin_arrivals]
        set new_spread [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
        if {$new_spread >= $spread} {
          $inst swapMaster $master
          dict set tried [$inst getName],$faster 1
          continue
        }
        set spread $new_spread
        incr swaps
        set moved 1
        break
      }
      if {$moved} break
    }
    if {!$moved} break
  }
  set after [pin_arrivals]
  utl::info FLW 125 [format "tile clock pins at SS: %.1f to %.1f ps before, %.1f to %.1f ps after %d Vt swaps" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $swaps]
}

timing_summary $report_dir/${output_stage}_before.rpt
unset_case_analysis [get_ports scan_en]
constrain_neighbours
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 95 [format "routed, with scan_en free: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $electrical]

# Drivers of the nets over the slew or capacitance limit
# Each takes the next drive strength of its own cell and Vt, which keeps the net as it is routed.
# The slew repair buffered the push fanout of the merge FIFO in run 11 (a BUFx24 driving 71 pins
# over 92 fF), and the extracted routing then read 143 ps through one NAND2 behind it.
proc drive_of {name} {
  regsub {f$} $name {} name
  regsub {^p} $name {0.} name
  return [string map {p .} $name]
}

proc upsize_drivers {} {
  set db [ord::get_db]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach one $pin { dict set drivers [sta::sta_to_db_inst [$one instance]] 1 }
  }
  set sized 0
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_(ASAP7_75t_\w+)$} $master -> family drive suffix]} continue
    set best ""
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if {![regexp "^${family}x(\\d+f?)_${suffix}\$" $name -> size]} continue
        if {[drive_of $size] <= [drive_of $drive]} continue
        if {$best eq "" || [drive_of $size] < [drive_of [lindex $best 1]]} { set best [list $name $size] }
      }
    }
    if {$best eq ""} continue
    replace_cell [$inst getName] [lindex $best 0]
    incr sized
  }
  utl::info FLW 115 "[dict size $drivers] drivers of nets over the slew or capacitance limit, $sized sized up"
}

# Wide fanout nets
# Setup repair built the push fanout of the merge FIFO as one BUFx24 net of 78 pins over 190 um, whose
# far pins saw 325 ps, and one NAND2 there took 151 ps (run 11, the worst path at -14.7 ps). Each net
# of more than 32 pins whose pins reach 240 ps at SS is cut into runs of at most 16 pins within 30 um,
# each behind its own BUFx12f.
proc split_wide_nets {} {
  global block
  set cut 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= 32} continue
    set names [lmap iterm $loads { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set worst [tcl::mathfunc::max {*}[lmap name $names { get_property [get_pins $name] slew_max_rise }]]
    if {$worst < 240} continue
    set sinks [lsort -integer -index 1 [lmap iterm $loads name $names {
      list $name [lindex [center [[$iterm getInst] getBBox]] 0] [lindex [center [[$iterm getInst] getBBox]] 1]
    }]]
    set runs {}
    set run {}
    foreach sink $sinks {
      if {[llength $run] == 16 || ([llength $run] && [lindex $sink 1] - [lindex $run 0 1] > [dbu 30])} {
        lappend runs $run
        set run {}
      }
      lappend run $sink
    }
    lappend runs $run
    foreach run $runs {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $run { lindex $sink 1 }]] / double([llength $run]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $run { lindex $sink 2 }]] / double([llength $run]))}]
      incr buffers
      insert_buffer -load_pins [lmap sink $run { lindex $sink 0 }] -buffer_cell BUFx12f_ASAP7_75t_SL \
        -location [list [um $x] [um $y]] -buffer_name fanout_split_$buffers -net_name fanout_split_${buffers}_net
    }
    incr cut
    utl::info FLW 116 [format "%s: %d pins up to %.1f ps, cut into %d runs" [$net getName] [llength $loads] $worst [llength $runs]]
  }
  utl::info FLW 117 "$cut wide nets cut, $buffers buffers"
  return $cut
}

# Hold of the outputs against the neighbours
# repair_timing -hold takes no buffer on the pixel outputs (RSZ-0064, 220 iterations without one in run
# 12), and its HB4xp67 cells cost about four times their FF delay at SS (166 and 43 ps), so the outputs
# ran out of setup against their own budget (pix_data[88] at -5.0 ps). HB cells on an output's slowest
# An output short of its hold margin gets BUFx2 cells ahead of its port buffer, about 11 ps at FF and
# 25 ps at SS each, while its setup allows, and then the HB cells on its slowest paths become plain
# buffers wherever it keeps the margin.
proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2}]
}

# The short branch of an output whose setup is used up
# Release run 01 left pix_data[88] short of its margin (+4.1 ps here, -0.9 ps in flat timing at FF): its
# setup is spent on the paths from ready_sampled and shown_entry through the output multiplexer, while
# its hold path comes from u_merge/stage_data[1][88] through another input of that multiplexer. A BUFx2
# goes ahead of the input pin on the hold path that has the setup to spare (slack through the pin of at
# least the setup margin and 25 ps, a BUFx2's delay at SS), so that it delays the short branch alone.
# The pin is the one nearest the launching register. Release run 02 took the one nearest the port: for
# pix_data[75] that was an input of the output multiplexer's AOI21, which also lies on the setup path
# from ready_sampled through a 41-load net, and the path that read +34.7 ps on the ECO's estimates read
# +4.3 ps routed. Near the register, the branch carries that register's paths alone.
# Returns 0 when no pin on the path qualifies.
set ::branch_index 0
proc delay_short_branch {port setup_margin} {
  set path [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
  if {$path eq ""} { return 0 }
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    # Registers, latches, clock gates and the tiles start paths; only the gates between count
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} continue
    lappend candidates [get_full_name $pin]
  }
  # The last input on the path is the port buffer's, which every path to the port shares
  foreach name [lrange $candidates 0 end-1] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_margin + 25} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] \
      -buffer_name [format "hold_branch_%s_%d" $::output_stage $::branch_index] \
      -net_name [format "hold_branch_net_%s_%d" $::output_stage $::branch_index]
    incr ::branch_index
    return 1
  }
  return 0
}

proc hold_outputs {ports margin setup_margin} {
  set block [ord::get_db_block]
  set swapped 0
  set buffered 0
  set branched 0
  set short 0
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    set branches 0

    # Plain buffers ahead of the port buffer, or on the short branch alone where the port's setup
    # leaves no room for another buffer in front of it
    while {[get_property $port slack_min] < $margin} {
      if {[get_property $port slack_max] < $setup_margin + 25} {
        if {$branches == 4 || ![delay_short_branch $port $setup_margin]} {
          incr short
          break
        }
        incr branches
        incr branched
        continue
      }
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::warn FLW 119 "$name is not driven by a port buffer, so its hold is left to the repair"
        incr short
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$inst getName]/A] \
        -buffer_name [format "hold_output_%s_%d" $::output_stage $buffered] \
        -net_name [format "hold_output_net_%s_%d" $::output_stage $buffered]
      incr buffered
    }

    # HB cells on the slowest paths, read in full before the first change, which leaves them stale
    set cells {}
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 4 -endpoint_path_count 4 \
      -unique_paths_to_endpoint] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[string match HB* [get_property $cell ref_name]]} { dict set cells [get_full_name $cell] 1 }
      }
    }
    foreach cell [dict keys $cells] {
      set inst [$block findInst $cell]
      if {![single_load $inst]} continue
      set master [[$inst getMaster] getName]
      replace_cell $cell BUFx2_ASAP7_75t_R
      if {[get_property $port slack_min] < $margin} {
        replace_cell $cell $master
      } else {
        incr swapped
      }
    }
  }
  utl::info FLW 88 "outputs facing the neighbours: $buffered buffers added, $branched on short branches, $swapped HB cells made plain buffers, $short left short"
}

# Hold and electrical repair only
# Setup repair on the routed block made setup worse in every round that ran it (run 08, and runs 10 and
# 11, where it counted +10.3 and +38.6 ps on its estimates and the extracted routing then read -30.3
# and -35.1 ps), because it judges the nets that it changes before they are routed. The hold margin
# covers flat timing, which reads hold into a tile pin up to 6 ps worse than the tile's view, and
# hold buffers that left 0 ps of setup on the estimates took pix_data to -50.5 ps once routed (run 10).
set hold_margin [sta::time_ui_sta 10]

# Hold margins of the outputs facing the neighbours, on the tile's views
# Flat timing of both netlists (make check-handoff on run 12) read these outputs' hold at FF later than
# this stage does on the tile's Liberty views: swap_ctl[61], launched inside tile 7, by 17.1 ps (+10.8
# here, -6.3 ps flat) and pix_data[88], launched in the top, by 5.0 ps (+5.6, +0.6 ps flat). Each
# margin is its gap and 10 ps more, rounded up to 5 ps.
set ::output_margins {{pix_data[*] pix_valid} 15 {swap_ctl[*]} 30}
proc outputs_short {} {
  foreach {ports margin} $::output_margins {
    foreach port [get_ports $ports] {
      if {[get_property $port slack_min] < $margin} { return 1 }
    }
  }
  return 0
}
set short_outputs [outputs_short]
utl::info FLW 122 "outputs facing the neighbours short of their hold margin: [expr {$short_outputs ? {some} : {none}}]"
if {$hold_slack < $hold_margin || $electrical || $setup_slack < 0 || $short_outputs} {
  set before [snapshot]
  global_route -start_incremental
  if {$electrical} { split_wide_nets }
  if {$electrical} { upsize_drivers }
  # The outputs facing the neighbours are left to hold_outputs. On release run 03 the repair split the
  # select net of the output multiplexer, a BUFx2 for 26 of its 39 AND2 loads, which it judged on wire
  # load models at +72 ps of setup, and the routed net then read 95 ps through that buffer and -50.4 ps
  # at pix_data[78].
  set neighbour_outputs [get_ports [concat {*}[dict keys $::output_margins]]]
  if {$hold_slack < $hold_margin} {
    set_false_path -hold -to $neighbour_outputs
    repair_hold -hold_margin 10 -setup_margin 30
    unset_path_exceptions -hold -to $neighbour_outputs
  }
  foreach {ports margin} $::output_margins { hold_outputs $ports $margin 30 }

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
  # A round whose routing stays dirty is discarded: its input goes on as its output, and sign-off judges
  # the misses that the round was to mend. On the derivative's third top, the second round's hold buffers
  # beside the pixel pins at the south edge left 61 violations after every net had been routed again.
  if {$violations} {
    write_db $build_dir/${output_stage}_failed.odb
    utl::warn FLW 97 "$violations routing violations after the ECO, see $report_dir/${output_stage}_drc.rpt; the round is discarded and $input_stage goes on as $output_stage"
    file copy -force $build_dir/$input_stage.odb $build_dir/$output_stage.odb
    file copy -force $build_dir/$input_stage.spef $build_dir/$output_stage.spef
    exit 0
  }
}

# The database is written ahead of the extraction for the report, which drops the router's patches
write_db $build_dir/$output_stage.odb
if {[info exists changed]} {
  read_extracted $build_dir/$output_stage.spef {SS FF}
}
set_case_analysis 0 [get_ports scan_en]
timing_summary $report_dir/${output_stage}_after.rpt
