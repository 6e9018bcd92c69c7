# Floorplan, scan and routing-layer targets, on the floorplan and placed databases

set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
  if {!$ok} { incr failures }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# Limits of each level
proc limit {level key} {
  set file [open signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    utl::error FLW 50 "signoff/$level.limits.toml has no $key"
  }
  return $value
}
set tile_top_layer [limit $::env(TILE_NAME) top_layer]
set tile_supply_layer [limit $::env(TILE_NAME) top_supply_layer]
set top_top_layer [limit $::env(TOP_NAME) top_layer]

read_db $::env(PLACED_DB)

# Utilization at start, from the floorplan database in a database of its own
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_DB)
set block [[$start_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set logic_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set start [expr {100 * $logic_area / $core_area}]
verdict [expr {abs($start - 58) <= 1.0}] [format "utilization at start %.1f%% of the core (58%% +- 1), taps add %.1f%%" $start [expr {100 * $tap_area / $core_area}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "core %.2f x %.2f um, aspect %.2f (2:1 +- 10%%)" [um [$core dx]] [um [$core dy]] $aspect]
odb::dbDatabase_destroy $start_db

# Placed design
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "placed database $::env(PLACED_DB)"

# Keep-outs
# Nothing reaches more than 0.1 um from the core into the pin margin: global placement leaves cells
# up to a site over the edge before legalization, and rails and strap ends overhang it by a via enclosure.
set overhang [ord::microns_to_dbu 0.1]
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] - $overhang || [$box yMin] < [$core yMin] - $overhang ||
      [$box xMax] > [$core xMax] + $overhang || [$box yMax] > [$core yMax] + $overhang} {
    incr outside
  }
}
verdict [expr {$outside == 0}] "$outside cells reach into the pin margin"
set straying 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] eq $tile_supply_layer} continue
      if {[$shape xMin] < [$core xMin] - $overhang || [$shape yMin] < [$core yMin] - $overhang ||
          [$shape xMax] > [$core xMax] + $overhang || [$shape yMax] > [$core yMax] + $overhang} {
        incr straying
      }
    }
  }
}
verdict [expr {$straying == 0}] "$straying supply shapes under $tile_supply_layer reach into the pin margin"

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc pin_x {name} {
  set box [pin_box $name]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set north {}
set south {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $name]
  if {$box eq ""} {
    verdict 0 "port $name has no pin"
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    verdict [expr {$layer eq $tile_supply_layer}] "supply pins of $name on $layer ($tile_supply_layer)"
    continue
  }
  dict set layers $layer 1
  if {[$box yMax] == [$die yMax]} {
    lappend north $name
  } elseif {[$box yMin] == [$die yMin]} {
    lappend south $name
  } else {
    verdict 0 "pin $name is on neither the north nor the south edge"
  }
}
set north_wrong [lmap name $north { if {[regexp {^(raw_code\[|raw_valid$|swap_ctl\[)} $name]} continue; set name }]
set south_wrong [lmap name $south { if {![regexp {^(raw_code\[|raw_valid$|swap_ctl\[)} $name]} continue; set name }]
verdict [expr {![llength $north_wrong]}] "[llength $north] pins on the north edge, all raw_code, raw_valid or swap_ctl [lrange $north_wrong 0 3]"
verdict [expr {![llength $south_wrong]}] "[llength $south] pins on the south edge, none of them raw_code, raw_valid or swap_ctl [lrange $south_wrong 0 3]"
set signal_layers [dict keys $layers]
verdict [expr {[lsearch -exact {M7 M8 M9 Pad} [lindex [lsort $signal_layers] end]] < 0}] "signal pins on [join $signal_layers {, }] (up to $tile_top_layer)"

# Column order above the columns
set columns [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] raw_code*]] / 12}]
set column_width [expr {double([$core dx]) / $columns}]
set misplaced {}
set previous -1
for {set bit 0} {$bit < 12 * $columns} {incr bit} {
  set x [pin_x raw_code\[$bit\]]
  set centre [expr {[$core xMin] + ($bit / 12 + 0.5) * $column_width}]
  if {$x <= $previous || abs($x - $centre) > $column_width} {
    lappend misplaced raw_code\[$bit\]
  }
  set previous $x
}
verdict [expr {![llength $misplaced]}] "raw_code of $columns columns in order, each within one column width ([format %.2f [um [expr {round($column_width)}]]] um) of its column [lrange $misplaced 0 3]"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set far {}
foreach name [concat raw_valid [lsearch -all -inline -glob $north swap_ctl*]] {
  if {abs([pin_x $name] - $middle) > 0.05 * [$die dx]} { lappend far $name }
}
verdict [expr {![llength $far]}] "raw_valid and swap_ctl within 5% of the width of the middle [lrange $far 0 3]"
verdict [expr {abs([pin_x clk] - $middle) <= [ord::microns_to_dbu 0.048]}] "clk at [format %.3f [um [pin_x clk]]] um, the middle of the south edge within one track"

# South groups, west to east: reset and commands, clock, pixels and status, read data, scan
set groups {
  command {^(reset$|ctl_)}
  result {^(pixel|status_)}
  read {^weight_rdata\[}
  scan {^scan_}
}
set spans {}
foreach {group pattern} $groups {
  set xs [lmap name $south { if {![regexp $pattern $name]} continue; pin_x $name }]
  dict set spans $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set clock_x [pin_x clk]
set ordered [expr {[lindex [dict get $spans command] 1] < $clock_x && $clock_x < [lindex [dict get $spans result] 0] &&
                   [lindex [dict get $spans result] 1] < [lindex [dict get $spans read] 0] &&
                   [lindex [dict get $spans read] 1] < [lindex [dict get $spans scan] 0]}]
verdict $ordered "south groups in order commands, clk, pixels and status, read data, scan"
set south_xs [lmap name $south { pin_x $name }]
set spread [expr {[tcl::mathfunc::max {*}$south_xs] - [tcl::mathfunc::min {*}$south_xs]}]
verdict [expr {abs([tcl::mathfunc::max {*}$south_xs] - $middle) < [$die dx] / 4 && abs([tcl::mathfunc::min {*}$south_xs] - $middle) < [$die dx] / 4}] \
  "south pins within the middle half of the edge ([format %.1f [um $spread]] um wide)"

# Macros
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set turned [lmap inst $macros { if {[$inst getOrient] in {R0 MX}} continue; $inst getName }]
verdict [expr {![llength $turned]}] "[llength $macros] macros, none turned or mirrored about y [lrange $turned 0 3]"

# Scan flops
# Every flop is an SDF cell, and every SE pin and clock-gate test enable hangs on the scan_en port through buffers.
set scan_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
set plain {}
set loose {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[string match ICG* $master]} {
    set enable [$inst findITerm SE]
  } elseif {[string match SDF* $master]} {
    incr flops
    set enable [$inst findITerm SE]
  } else {
    lappend plain "[$inst getName] ($master)"
    continue
  }
  set net [$enable getNet]
  if {$net eq "NULL" || ![dict exists $scan_nets [$net getName]]} {
    lappend loose [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "$flops scan flops, [llength $plain] other sequential cells [lrange $plain 0 3]"
verdict [expr {![llength $loose]}] "scan enables driven from scan_en through buffers, [llength $loose] not [lrange $loose 0 3]"

# Routing layers of each level, as the flows set them
proc setting {files pattern} {
  foreach path $files {
    set file [open $path]
    set text [read $file]
    close $file
    set match [regexp -line -inline $pattern $text]
    if {[llength $match]} { return [join [lrange $match 1 end] ""] }
  }
  return ""
}
set tile_layer [setting [glob -nocomplain flow/ccal_tile/*.tcl] {^\s*set_routing_layers\s.*-signal\s+\S+-(M\d)}]
verdict [expr {$tile_layer eq $tile_top_layer}] "tile signals routed up to '$tile_layer' ($tile_top_layer)"
set top_layer [setting [glob -nocomplain flow/ccal_top/*.mk flow/ccal_top/*.tcl] {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(M\d)|^\s*set_routing_layers\s.*-signal\s+\S+-(M\d)}]
verdict [expr {$top_layer eq $top_top_layer}] "top signals routed up to '$top_layer' ($top_top_layer)"

if {$failures} {
  utl::error FLW 51 "$failures floorplan checks failed"
}
utl::info FLW 52 "every floorplan check passed"
