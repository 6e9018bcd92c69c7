# Clock insertion delay and skew at every register of the flat block

source scripts/checks/flat.tcl

# Insertion and skew limits of clk, to which the neighbours are balanced; ring_clk is only reported
set limits {clk {600.0 100.0}}

# Arrivals after a full timing update
sta::worst_slack_cmd max

# Arrival of the active edge at a register clock pin, in ps, midway between early and late
proc arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} continue
      dict lappend found $clock [expr {1e12 * [$path arrival]}]
    }
    $paths finish
  }
  dict map {clock times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }
}

# Every register clock pin, by level: the top's own or one of the tile copies
set table [open $work/clock_arrival_${corner}_$mode.tsv w]
puts $table "pin\tclock\tarrival_ps"
set unclocked {}
set latches 0
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} continue

  # Lock-up latches sit only on the scan paths between tiles and are not flops
  if {[regexp {^D[HL]Lx} $cell]} {
    incr latches
    continue
  }
  if {![regexp {^S?DFF?(?:ASR)?([HL])} $cell -> polarity]} {
    fail "register [get_full_name [$pin instance]] of $cell has no known active edge"
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> tile] ? $tile : "top"}]
  set clocks [arrival $pin [expr {$polarity eq "H" ? "rise" : "fall"}]]
  if {![dict size $clocks]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $clocks {
    dict lappend arrivals $clock [list $time $name $level]
    puts $table "$name\t$clock\t[format %.1f $time]"
  }
}
close $table
puts "note: $latches lock-up latches left out"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no propagated clock, for example [lrange $unclocked 0 2]"
}

set failures 0
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] early early_pin
  lassign [lindex $entries end] late late_pin
  set skew [expr {$late - $early}]

  # Spread of each level, to show where the skew comes from
  set spans {}
  foreach entry $entries {
    lassign $entry time name level
    if {![dict exists $spans $level]} {
      dict set spans $level [list $time $time 0]
    }
    lassign [dict get $spans $level] low high count
    dict set spans $level [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count]]
  }

  set text [format "%s at %s in %s: %d registers, insertion %.1f ps, skew %.1f ps (earliest %.1f ps)" \
    $clock $corner $mode [llength $entries] $late $skew $early]
  if {[dict exists $limits $clock]} {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set ok [expr {$late <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} { incr failures }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text, limits $insertion_limit and $skew_limit ps"
  } else {
    puts "note $text, no limit"
  }
  puts "  latest   $late_pin"
  puts "  earliest $early_pin"
  foreach level [lsort [dict keys $spans]] {
    lassign [dict get $spans $level] low high count
    puts [format "  %-18s %6d registers %8.1f to %8.1f ps" $level $count $low $high]
  }
}
# Tile clk pins
# The pin is hierarchical in the flat netlist, so its arrival is read at the cells that the tile's
# clk net drives first, the earliest of them.
set pin_times {}
foreach tile [get_cells -quiet g_tile*.u_tile] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $tile]/clk] -filter "direction == input"]
  set times {}
  foreach load $loads {
    set found [arrival $load rise]
    if {[dict exists $found clk]} { lappend times [dict get $found clk] }
  }
  if {![llength $times]} {
    fail "the clk pin of [get_full_name $tile] reaches no clocked cell"
  }
  lappend pin_times [list [get_full_name $tile] [tcl::mathfunc::min {*}$times]]
}
set pin_times [lsort -dictionary -index 0 $pin_times]
if {[llength $pin_times] != 8} {
  fail "found [llength $pin_times] tile clk pins, expected 8"
}
set values [lmap entry $pin_times { lindex $entry 1 }]
puts [format "tile clk pins at %s in %s: %.1f to %.1f ps, spread %.1f ps" $corner $mode \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
foreach entry $pin_times {
  puts [format "  %-18s clk pin %8.1f ps" {*}$entry]
}
puts "arrivals of every register in $work/clock_arrival_${corner}_$mode.tsv"

if {$failures} {
  exit 1
}
