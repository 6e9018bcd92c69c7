# Port timing against the neighbours' clock, balanced to 600 ps of insertion at SS

set level $::env(LEVEL)
set tile_name $::env(TILE_NAME)
set top_name $::env(TOP_NAME)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set corners $corner
read_db $::env(IN_DB)
source flow/common/libraries.tcl

# Tile view of this corner at the top, which would otherwise leave every tile untimed
if {[[ord::get_db] findMaster $tile_name] ne "NULL"} {
  set view $::env(TILE_VIEWS)/${tile_name}_[dict get {SS slow TT typ FF fast} $corner].lib
  if {![file isfile $view]} {
    utl::error FLW 64 "$level holds tiles, and their view $view is missing"
  }
  read_liberty -corner $corner $view
  if {![llength [get_lib_cells -quiet */$tile_name]]} {
    utl::error FLW 65 "$view has no cell $tile_name"
  }
}

# Parasitics
# A routed database is timed on its extracted SPEF only. Placement estimates are taken when they are
# asked for by name, and never for a routed database, whose detailed wires they would ignore.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    utl::error FLW 66 "no parasitics at $spef"
  }
  read_spef $spef
} elseif {$routed} {
  utl::error FLW 67 "$::env(IN_DB) is routed and is timed only on its extracted parasitics, but no SPEF was given"
} elseif {$estimate eq "placement"} {
  estimate_parasitics -placement
} else {
  utl::error FLW 68 "no parasitics for $::env(IN_DB): give SPEF, or ESTIMATE=placement for a placed database"
}

# Planned figures
# The FF to SS ratio stands in for the neighbours' and our own tree until the block has one.
# A tile sits behind the top's planned trunk, and gets the planned insertion as latency before its tree.
set neighbour_latency_ss 600.0
set trunk_latency_ss 300.0
set library_ratio 0.64
set levels [dict create \
  $tile_name [list sdc constraints/${tile_name}_func.sdc ports {raw_code* raw_valid swap_ctl*} trunk 1 planned 220.0] \
  $top_name [list sdc constraints/${top_name}_func.sdc ports {raw_code* raw_valid* swap_ctl* pix_*} trunk 0 planned 520.0]]
if {![dict exists $levels $level]} {
  utl::error FLW 59 "LEVEL $level is neither $tile_name nor $top_name"
}
set setting [dict get $levels $level]

# A tree exists once the clock port drives buffers or inverters rather than the registers themselves
set tree 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set tree 1 }
}

# Constraints as signed off, with the clock propagated through the tree
set ::clock_tree_built $tree
read_sdc [dict get $setting sdc]
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "$level has no clock tree yet: its clock is ideal with the planned insertion"
  set_clock_latency [expr {[dict get $setting planned] * ($corner eq "SS" ? 1.0 : $library_ratio)}] [get_clocks clk]
}

# Block insertion and the neighbours' latency at this corner
# At FF the neighbours scale like the block's own tree, measured by the SS run before this one.
if {$tree} {
  set block_mean [mean_clock_arrival clk $corner]
} else {
  set block_mean [expr {[dict get $setting planned] * ($corner eq "SS" ? 1.0 : $library_ratio)}]
}
set mean_file $report_dir/${level}_mean_SS.txt
if {$corner eq "SS"} {
  set ratio 1.0
  set handle [open $mean_file w]
  puts $handle $block_mean
  close $handle
} else {
  set handle [open $mean_file]
  set block_mean_ss [string trim [read $handle]]
  close $handle
  set ratio [expr {$block_mean_ss >= 100 ? $block_mean / $block_mean_ss : $library_ratio}]
}
set neighbour_latency [expr {$neighbour_latency_ss * $ratio}]
if {[dict get $setting trunk]} {
  set trunk [expr {$trunk_latency_ss * ($corner eq "SS" ? 1.0 : $library_ratio)}]
  set_clock_latency -source $trunk [get_clocks clk]
} else {
  set trunk 0.0
}

create_clock -name neighbour -period [get_property [get_clocks clk] period]
set_clock_latency $neighbour_latency [get_clocks neighbour]
set_clock_uncertainty -setup 30 [get_clocks neighbour]
set_clock_uncertainty -hold 10 [get_clocks neighbour]

# The same budgets again, against the neighbours
set written $report_dir/${level}_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set budgets 0
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].* -(min|max) .*\[get_ports \{(.+)\}\]$} $line -> way value side port]} continue
  if {![llength [lmap pattern [dict get $setting ports] { if {![string match $pattern $port]} continue; set pattern }]]} continue
  set_${way}_delay $value -clock neighbour -$side -add_delay [get_ports $port]
  incr budgets
}
close $handle
if {!$budgets} {
  utl::error FLW 69 "no port budget of [dict get $setting sdc] matches [dict get $setting ports]"
}

# Slack of the ports against the neighbours
puts [format "%s at %s: block mean insertion %.1f ps (trunk %.1f ps ahead of the pin), neighbours %.1f ps, %d port budgets" \
  $level $corner [expr {$block_mean + $trunk}] $trunk $neighbour_latency $budgets]
set worst 0.0
foreach {direction option} {inputs -from outputs -to} {
  foreach side {max min} {
    set paths [find_timing_paths $option [get_clocks neighbour] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      utl::error FLW 61 "no $side path of the $direction reaches the neighbours' clock"
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    puts [format "  %-7s %-5s slack %8.1f ps at %s" $direction [expr {$side eq "max" ? "setup" : "hold"}] $slack [get_full_name [[$path vertex] pin]]]
    report_checks $option [get_clocks neighbour] -path_delay $side -format full_clock_expanded -digits 1 > $report_dir/${level}_${corner}_${direction}_$side.rpt
  }
}

if {$worst < 0} {
  utl::error FLW 62 "$level at $corner misses the neighbours' clock by [format %.1f [expr {-$worst}]] ps"
}
utl::info FLW 63 "$level at $corner meets the neighbours' clock"
