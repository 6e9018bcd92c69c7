# Timing helpers of the stages from the scan chains on

source [file join [file dirname [info script]] setup.tcl]

# Parasitics extracted from a routing that is already written, read at every corner
proc read_extracted {spef corners} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners { read_spef -corner $corner $spef }
}

# The clock port that a register's clock pin is reached from, through buffers, inverters and clock
# gates, or an empty string
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The tile's own tree, from the clock_tree_path arcs of its clk pin in the view of a corner (ps)
proc tile_clock_tree_path {corner side} {
  global tile_views
  set view [dict get {SS slow TT typ FF fast} $corner]
  set stream [open $tile_views/ccal_tile_$view.lib]
  set text [read $stream]
  close $stream
  set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[-0-9.eE+]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    error "the $view view of the tile has no $side clock_tree_path arc"
  }
  return $value
}

# The early (min) or late (max) arrival of the rising clock at a pin at one corner, in ps
proc clock_arrival {pin corner side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]} continue
    if {$path_corner eq $corner} { lappend found [$path arrival] }
  }
  $paths finish
  if {![llength $found]} { error "no $side clock arrival at $pin at $corner" }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Clock insertion of clk from the block pin to every register of the top and of the tiles, whose
# own tree is taken from their views. Skew is the spread of the late arrivals.
proc report_insertion {file corners} {
  set stream [open $file w]
  puts $stream [format "%-6s %-16s %10s %10s %10s" corner registers earliest latest spread]
  set top_pins [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ccal_tile"} continue
    get_full_name $pin
  }]
  foreach corner $corners {
    set tile_pins [lmap tile [tiles] { format "%s/clk" [$tile getName] }]
    set tile_early [tcl::mathfunc::min {*}[lmap pin $tile_pins { clock_arrival $pin $corner min }]]
    set tile_late [lmap pin $tile_pins { clock_arrival $pin $corner max }]
    set rows [list \
      [list "tile clock pins" $tile_early [tcl::mathfunc::min {*}$tile_late] [tcl::mathfunc::max {*}$tile_late]] \
      [list "tile registers" [expr {$tile_early + [tile_clock_tree_path $corner min]}] \
        [expr {[tcl::mathfunc::min {*}$tile_late] + [tile_clock_tree_path $corner min]}] \
        [expr {[tcl::mathfunc::max {*}$tile_late] + [tile_clock_tree_path $corner max]}]]]
    set top_late [lmap pin $top_pins { clock_arrival $pin $corner max }]
    lappend rows [list "top registers" [tcl::mathfunc::min {*}[lmap pin $top_pins { clock_arrival $pin $corner min }]] \
      [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late]]
    set all_late [list [lindex $rows 1 2] [lindex $rows 1 3] [lindex $rows 2 2] [lindex $rows 2 3]]
    lappend rows [list "all registers" [tcl::mathfunc::min [lindex $rows 1 1] [lindex $rows 2 1]] \
      [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late]]
    foreach row $rows {
      lassign $row name early first last
      puts $stream [format "%-6s %-16s %10.1f %10.1f %10.1f" $corner $name $early $last [expr {$last - $first}]]
    }
  }
  close $stream
}

# Hold of the pixel outputs against the output interface block
# Its registers see the clock 600 ps after the block pin at SS, later than ours, so our pixel outputs
# must not change before then. A repair session holds SS and FF at once, so the block is given the FF
# latency alone, 600 ps scaled by our own registers' FF to SS ratio, and SS then needs less delay than
# FF brings. The inputs and setup are judged by the neighbour timing check.
proc constrain_neighbour_hold {} {
  sta::worst_slack_cmd max
  set pins [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ccal_tile"} continue
    get_full_name $pin
  }]
  set ss [tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin SS max }]]
  set ff [tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin FF max }]]
  set latency [expr {600.0 * $ff / $ss}]
  create_clock -name neighbour -period [get_property [get_clocks clk] period]
  set_clock_latency $latency [get_clocks neighbour]
  set_clock_uncertainty -hold 10 [get_clocks neighbour]
  set_output_delay 0 -clock neighbour -min -add_delay [get_ports {pix_data[*] pix_valid}]
  utl::info FLW 114 [format "pixel outputs held against the output interface block at %.1f ps (FF)" $latency]
}
