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
  set stream [open $tile_views/$::env(TILE_NAME)_$view.lib]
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
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(TILE_NAME)} continue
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

# Ports against the neighbours' own clock
# The capture strip and the output interface block see the clock 600 ps after the block pin at SS,
# later than our registers, while the SDC counts the budgets from our own mean arrival. A repair that
# reads only the SDC takes up to 135 ps of setup that the inputs don't have (run 11 put an HB4xp67 of
# 106 ps on raw_valid[0] and missed the strip by 63.6 ps flat), and leaves the outputs' hold short.
# Each budget is therefore added once more against the neighbours. A repair session holds SS and FF
# at once, so setup is judged against a clock at the SS latency, which only makes FF harder, and hold
# against one at the FF latency alone: 600 ps scaled by our registers' FF to SS ratio.
proc constrain_neighbours {} {
  sta::worst_slack_cmd max
  set pins [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(TILE_NAME)} continue
    get_full_name $pin
  }]
  set ss [tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin SS max }]]
  set ff [tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin FF max }]]
  set late 600.0
  set early [expr {$late * $ff / $ss}]
  set period [get_property [get_clocks clk] period]

  create_clock -name neighbour_late -period $period
  set_clock_latency $late [get_clocks neighbour_late]
  set_clock_uncertainty -setup 30 [get_clocks neighbour_late]
  create_clock -name neighbour_early -period $period
  set_clock_latency $early [get_clocks neighbour_early]
  set_clock_uncertainty -hold 10 [get_clocks neighbour_early]

  # The budgets as the SDC gives them, written out so that they are read rather than repeated here
  set written [file join $::build_dir neighbour_budgets.sdc]
  write_sdc -no_timestamp $written
  set stream [open $written]
  set budgets 0
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].* -(min|max) .*\[get_ports \{(.+)\}\]$} \
      $line -> way value side port]} continue
    if {![regexp {^(raw_code|raw_valid|swap_ctl|pix_)} $port]} continue
    if {$side eq "min" && $way eq "input"} continue
    set clock [expr {$side eq "max" ? "neighbour_late" : "neighbour_early"}]
    set_${way}_delay $value -clock $clock -$side -add_delay [get_ports $port]
    incr budgets
  }
  close $stream
  if {!$budgets} { utl::error FLW 118 "no port budget of the SDC faces the neighbours" }
  utl::info FLW 114 [format "%d budgets against the neighbours at %.1f ps (setup, SS) and %.1f ps (hold, FF)" \
    $budgets $late $early]
}
