# Placed instances of the block, the top's own and eight times the tile's, against the plan

source scripts/checks/layout.tcl

set plan [dict create $tile_name 27000 $top_name 15000 block 231000]
set groups {flops {clock gates} {clock tree} {buffers, inverters} {other logic} taps}

# Cells that carry a clock to a register, found backwards from every register clock pin
proc clock_cells {block} {
  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} { lappend pending $pin }
  }
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $found [$inst getName]]} continue
      set name [[$inst getMaster] getName]
      if {[regexp {^ICG} $name]} {
        dict set found [$inst getName] gate
        lappend pending [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        dict set found [$inst getName] tree
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend pending $input }
        }
      }
    }
  }
  return $found
}

proc count_level {level block} {
  global tile_name
  set clock [clock_cells $block]
  set counts [dict create flops 0 {clock gates} 0 {clock tree} 0 {buffers, inverters} 0 {other logic} 0 taps 0 fill 0 tiles 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "macro"} {
      if {[$master getName] ne $tile_name} {
        utl::error FLW 720 "$level: macro [$inst getName] of [$master getName] is no tile"
      }
      dict incr counts tiles
      continue
    }
    if {$kind in {fill tap}} {
      dict incr counts [expr {$kind eq "tap" ? "taps" : "fill"}]
      continue
    }
    set name [$master getName]
    if {[dict exists $clock [$inst getName]]} {
      dict incr counts [expr {[dict get $clock [$inst getName]] eq "gate" ? "clock gates" : "clock tree"}]
    } elseif {[$master isSequential]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      dict incr counts {buffers, inverters}
    } else {
      dict incr counts {other logic}
    }
  }
  return $counts
}

set tile [count_level $tile_name [read_level $tile_name [setting TILE_DB]]]
set top [count_level $top_name [read_level $top_name [setting TOP_DB]]]
set copies [dict get $top tiles]
if {!$copies} {
  utl::error FLW 721 "$top_name: [setting TOP_DB] holds no $tile_name"
}
if {[dict get $tile tiles]} {
  utl::error FLW 722 "$tile_name: [setting TILE_DB] holds macros"
}

proc total {counts} {
  global groups
  tcl::mathop::+ {*}[lmap group $groups { dict get $counts $group }]
}
set tile_total [total $tile]
set top_total [total $top]
set block_total [expr {$copies * $tile_total + $top_total}]
if {!$tile_total || !$top_total} {
  utl::error FLW 723 "a level holds no placed cell (tile $tile_total, top $top_total)"
}

# Table
puts [format "%-20s %10s %10s %10s %10s" "" $tile_name "x $copies" $top_name block]
foreach group $groups {
  set each [dict get $tile $group]
  puts [format "%-20s %10d %10d %10d %10d" $group $each [expr {$copies * $each}] [dict get $top $group] [expr {$copies * $each + [dict get $top $group]}]]
}
puts [format "%-20s %10d %10d %10d %10d" total $tile_total [expr {$copies * $tile_total}] $top_total $block_total]
puts [format "%-20s %10d %10d %10d %10d" plan [dict get $plan $tile_name] [expr {8 * [dict get $plan $tile_name]}] [dict get $plan $top_name] [dict get $plan block]]
puts [format "%-20s %10.2f %10.2f %10.2f %10.2f" "ratio to plan" \
  [expr {double($tile_total) / [dict get $plan $tile_name]}] [expr {double($copies * $tile_total) / (8 * [dict get $plan $tile_name])}] \
  [expr {double($top_total) / [dict get $plan $top_name]}] [expr {double($block_total) / [dict get $plan block]}]]
puts [format "%-20s %10d %10d %10d %10d" "fill, not counted" [dict get $tile fill] [expr {$copies * [dict get $tile fill]}] [dict get $top fill] [expr {$copies * [dict get $tile fill] + [dict get $top fill]}]]
puts [format "block: %d placed instances, %.2f times the plan of %d (taps, buffers and clock cells counted, fill not)" \
  $block_total [expr {double($block_total) / [dict get $plan block]}] [dict get $plan block]]
