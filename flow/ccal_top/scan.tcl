source [file join [file dirname [info script]] timing.tcl]

load_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

set tiles [tiles]
set chains_per_tile 8
set strip_top [[[lindex $tiles 0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set clock_net [$block findNet clk]

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc location {inst} {
  return [center [$inst getBBox]]
}

# What drives a net through buffers and inverters: {port NAME}, {flop INST} or nothing
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return [list flop $inst] }
    if {![regexp {^(BUF|INV)} [$master getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# What a net reaches through buffers and inverters: its flops, or nothing if it also reaches logic
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        return {}
      }
    }
  }
  return [lsort -unique $found]
}

# Scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}
foreach {domain flops} $domains {
  set domain_of($domain) 1
  foreach inst $flops { set domain_of([$inst getName]) $domain }
}
utl::info FLW 85 "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains ring_clk]] on ring_clk"

proc gated {inst} {
  set net [net_of $inst CLK]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Synchronizers
# A first stage runs on its free clock, takes its data from a flop of the other clock or straight
# from a reset pin, and feeds one flop alone. That second stage must follow it on the chain, so that
# the first stage feeds nothing else. Held words are taken behind a clock gate and are left alone.
set second_stage [dict create]
foreach inst [concat {*}[dict values $domains]] {
  if {[gated $inst]} continue
  lassign [source_of [net_of $inst D]] kind source
  if {$kind eq "flop"} {
    set source_name [$source getName]
    if {![info exists domain_of($source_name)]} continue
    if {$domain_of($source_name) eq $domain_of([$inst getName])} continue
  } elseif {$kind ne "port" || $source ni {rst_n ring_rst_n}} {
    continue
  }
  set followers [lmap flop [sinks_of [net_of $inst QN]] {
    if {![info exists domain_of([$flop getName])]} continue
    set flop
  }]
  if {[llength $followers] != 1} continue
  dict set second_stage [$inst getName] [lindex $followers 0]
}
utl::info FLW 86 "[dict size $second_stage] synchronizers: [join [dict keys $second_stage] {, }]"

# Chain order within a group of flops: out from the anchor along the upper half of the strip,
# back along the lower half, so that both ends of the group lie near the anchor.
proc group_order {flops anchor_x} {
  set placed [lmap inst $flops { list $inst {*}[location $inst] }]
  set ys [lsort -integer [lmap entry $placed { lindex $entry 2 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach entry $placed {
    set distance [expr {abs([lindex $entry 1] - $anchor_x)}]
    if {[lindex $entry 2] >= $middle} {
      lappend upper [list [lindex $entry 0] $distance]
    } else {
      lappend lower [list [lindex $entry 0] $distance]
    }
  }
  set order [lmap entry [lsort -integer -index 1 $upper] { lindex $entry 0 }]
  lappend order {*}[lmap entry [lsort -integer -decreasing -index 1 $lower] { lindex $entry 0 }]
  return $order
}

# Second stages move up behind their first stages
proc pair_synchronizers {order} {
  global second_stage
  set moved [dict values $second_stage]
  set result {}
  foreach inst $order {
    if {$inst in $moved} continue
    lappend result $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend result [dict get $second_stage [$inst getName]]
    }
  }
  return $result
}

proc tile_pin {tile pin chain} {
  return [$tile findITerm "$pin\[$chain\]"]
}

proc pin_x {iterm} {
  return [lindex [center [$iterm getBBox]] 0]
}

# Flops in chain order from a net: each SI takes the previous QN, and the last QN net is returned
proc stitch {net flops} {
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [net_of $inst QN]
  }
  return $net
}

# Lock-up latch on a net, for the loads given, placed at x under the tiles
proc lockup {net loads name x} {
  global block latch_master clock_net strip_top row_height
  set latch [odb::dbInst_create $block $latch_master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $output
  [$latch findITerm CLK] connect $clock_net
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $latch setLocation $x [expr {$strip_top - 2 * $row_height}]
  $latch setPlacementStatus PLACED
  return $output
}

# Core flops of the top into sixteen groups
# The west half by x joins chains 0 to 7, which leave tile 3 for scan_out under it, and the east
# half joins chains 8 to 15, which enter tile 4 from scan_in under it. Each half is cut into eight
# groups of equal size along the strip.
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst [lindex [location $inst] 0] }]]
set core_flops [lmap entry $core_flops { lindex $entry 0 }]
set core_count [llength $core_flops]
set halves [list [lrange $core_flops 0 [expr {$core_count / 2 - 1}]] [lrange $core_flops [expr {$core_count / 2}] end]]

set latches {}
set stream [open $report_dir/4_1_scan_chains.rpt w]
puts $stream [format "%-6s %10s %8s  %s" chain "top flops" latches ends]
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [expr {$chain % $chains_per_tile}]
  set half [expr {$chain / $chains_per_tile}]
  set group_flops [lindex $halves $half]
  set size [llength $group_flops]
  set group [lrange $group_flops [expr {$lane * $size / 8}] [expr {($lane + 1) * $size / 8 - 1}]]
  set chain_tiles [lrange $tiles [expr {4 * $half}] [expr {4 * $half + 3}]]
  set chain_latches 0

  # Tile to tile, each crossing through a lock-up latch
  for {set index 0} {$index < 3} {incr index} {
    set from [lindex $chain_tiles $index]
    set to [lindex $chain_tiles $index+1]
    set out_pin [tile_pin $from scan_out $lane]
    set in_pin [tile_pin $to scan_in $lane]
    set name [format "scan_lockup_%d_%d" $chain [expr {4 * $half + $index}]]
    lockup [$out_pin getNet] [list $in_pin] $name [expr {([pin_x $out_pin] + [pin_x $in_pin]) / 2}]
    lappend latches $name
    incr chain_latches
  }

  if {$half == 0} {
    # Tile 3, a lock-up latch, the top's flops, then the scan_out port buffer
    set out_pin [tile_pin [lindex $chain_tiles end] scan_out $lane]
    set tail [$out_pin getNet]
    set port_buffer_input [lindex [lmap iterm [$tail getITerms] {
      if {[$iterm getInst] eq [$out_pin getInst]} continue
      set iterm
    }] 0]
    set order [pair_synchronizers [group_order $group [pin_x $out_pin]]]
    set name [format "scan_lockup_%d_%d" $chain 3]
    set latch_net [lockup $tail {} $name [pin_x $out_pin]]
    lappend latches $name
    incr chain_latches
    set last [stitch $latch_net $order]
    $port_buffer_input disconnect
    $port_buffer_input connect $last
  } else {
    # The scan_in port buffer, the top's flops, a lock-up latch, then tile 4
    set in_pin [tile_pin [lindex $chain_tiles 0] scan_in $lane]
    set head [$in_pin getNet]
    set order [pair_synchronizers [group_order $group [pin_x $in_pin]]]
    set last [stitch $head $order]
    set name [format "scan_lockup_%d_top" $chain]
    lockup $last [list $in_pin] $name [pin_x $in_pin]
    lappend latches $name
    incr chain_latches
  }
  puts $stream [format "%-6d %10d %8d  %s .. %s" $chain [llength $order] $chain_latches \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Ring chain 16, from scan_in[16] to the scan_out[16] port buffer, which a tie cell held low
set ring_order [pair_synchronizers [group_order [dict get $domains ring_clk] \
  [lindex [center [[$block findBTerm {scan_in[16]}] getBBox]] 0]]]
set scan_in_net [[$block findBTerm {scan_in[16]}] getNet]
if {$scan_in_net eq "NULL"} {
  set scan_in_net [odb::dbNet_create $block scan_in_16]
  [$block findBTerm {scan_in[16]}] connect $scan_in_net
}
set last [stitch $scan_in_net $ring_order]
set port_net [[$block findBTerm {scan_out[16]}] getNet]
set port_buffer [[$port_net getFirstOutput] getInst]
set tie_net [net_of $port_buffer A]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $last
if {[llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
  odb::dbNet_destroy $tie_net
}
puts $stream [format "%-6d %10d %8d  %s .. %s" 16 [llength $ring_order] 0 \
  [[lindex $ring_order 0] getName] [[lindex $ring_order end] getName]]
close $stream

# scan_in[16] gets its port buffer now that it drives a flop
insert_buffer -net {scan_in[16]} -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_in_16_port_buffer

# Every scan flop on exactly one chain
set unstitched {}
foreach inst [concat {*}[dict values $domains]] {
  if {[net_of $inst SI] eq [net_of $inst D]} { lappend unstitched [$inst getName] }
}
if {[llength $unstitched]} {
  error "[llength $unstitched] scan flops are on no chain, for example [lrange $unstitched 0 4]"
}
utl::info FLW 87 "[llength $latches] lock-up latches"

global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/4_1_scan.odb
