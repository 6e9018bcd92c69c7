# Balanced buffer trees for the tile's widest decoded broadcasts
#
# A gate that decodes ctl_mode drives the capture select of every column: several hundred pins across
# the whole row. The placer's buffering and the slew repair on global-route wires string such a net
# along the row as a chain of small buffers (48 columns: ten BUFx2 and BUFx3 in series, about 300 ps,
# and the only setup miss of the first pass). This script takes the buffers off each such net and
# builds a tree of three levels in their place: leaf buffers over clusters of nearby pins, a middle
# level over bands of the row, and one root buffer at the centre of the middle level.
#
# A net qualifies when its driver is a gate (not a buffer, a register or a port) and its buffer tree
# reaches at least $min_leaves pins over at least $min_span_um of the row. Registered broadcasts are
# left to the resizer, since their start is a clock edge, not a port budget.

proc wide_tree_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc wide_tree_walk {net leaves_var buffers_var} {
  upvar $leaves_var leaves $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[wide_tree_is_buffer $inst]} {
      lappend buffers [$inst getName]
      wide_tree_walk [[$inst findITerm Y] getNet] leaves buffers
    } else {
      lappend leaves $iterm
    }
  }
}

proc wide_tree_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc wide_tree_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Split a list of iterms into groups of about $size, first in bands of x, then in runs of y within a band
proc wide_tree_cluster {iterms size} {
  set count [llength $iterms]
  set groups_wanted [expr {max(1, int(ceil($count / double($size))))}]
  set bands [expr {max(1, int(round(sqrt($groups_wanted / 2.0))))}]
  set keyed [lmap iterm $iterms { list {*}[wide_tree_centre [list $iterm]] $iterm }]
  set keyed [lsort -integer -index 0 $keyed]
  set per_band [expr {int(ceil($count / double($bands)))}]
  set groups {}
  for {set start 0} {$start < $count} {incr start $per_band} {
    set band [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_band - 1}]]]
    set in_band [llength $band]
    set band_groups [expr {max(1, int(round($in_band / double($size))))}]
    set per_group [expr {int(ceil($in_band / double($band_groups)))}]
    for {set g 0} {$g < $in_band} {incr g $per_group} {
      lappend groups [lmap item [lrange $band $g [expr {$g + $per_group - 1}]] { lindex $item 2 }]
    }
  }
  return $groups
}

# One level: a buffer over each group, placed at the group's centre; returns the buffers' input iterms
proc wide_tree_level {groups master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [wide_tree_centre $group] x y
    set name ${prefix}_$index
    insert_buffer -buffer_cell $master \
      -load_pins [lmap iterm $group { wide_tree_pin_name $iterm }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names it is given
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      foreach candidate [$block getInsts] {
        if {[string match ${name}* [$candidate getName]]} { set inst $candidate }
      }
    }
    if {$inst eq "NULL"} {
      utl::error FLW 61 "wide tree: buffer $name not found after insertion"
    }
    lappend inputs [$inst findITerm A]
    incr index
  }
  return $inputs
}

proc rebuild_wide_trees {min_leaves min_span_um leaf_size middle_size} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[wide_tree_is_buffer $inst] || [[$inst getMaster] isSequential]} continue
    set leaves {}
    set buffers {}
    wide_tree_walk $net leaves buffers
    if {[llength $leaves] < $min_leaves} continue
    set xs [lmap iterm $leaves { lindex [wide_tree_centre [list $iterm]] 0 }]
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    if {$span < $min_span_um} continue
    lappend roots [list $driver $buffers [llength $leaves] $span]
  }
  set drivers [lmap root $roots { [[lindex $root 0] getInst] getName }]

  set tree 0
  foreach root $roots {
    lassign $root driver buffers leaf_count span
    set driver_name [wide_tree_pin_name $driver]
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    set net [$driver getNet]
    set leaves [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $leaves] != $leaf_count} {
      utl::error FLW 62 "wide tree at $driver_name: [llength $leaves] pins after removing its buffers, $leaf_count before"
    }
    # A pin of a gate that drives another wide tree is taken off the leaves and hung on the root, and
    # the gate moves to the root, so that the two trees run in series from the centre of the row.
    set inner {}
    set plain {}
    foreach iterm $leaves {
      if {[lsearch -exact $drivers [[$iterm getInst] getName]] >= 0} {
        lappend inner $iterm
      } else {
        lappend plain $iterm
      }
    }
    set leaf_inputs [wide_tree_level [wide_tree_cluster $plain $leaf_size] BUFx4f_ASAP7_75t_SL wide${tree}_leaf]
    set middle_inputs [wide_tree_level [wide_tree_cluster $leaf_inputs $middle_size] BUFx6f_ASAP7_75t_SL wide${tree}_middle]
    lassign [wide_tree_centre $middle_inputs] root_x root_y
    foreach iterm $inner {
      set gate [$iterm getInst]
      $gate setLocation [expr {$root_x - [[$gate getMaster] getWidth] / 2}] $root_y
    }
    wide_tree_level [list [concat $middle_inputs $inner]] BUFx12f_ASAP7_75t_SL wide${tree}_root
    utl::info FLW 63 [format "wide tree at %s: %d pins over %.1f um, %d buffers removed, %d leaf and %d middle buffers and a root" \
      $driver_name $leaf_count $span [llength $buffers] [llength $leaf_inputs] [llength $middle_inputs]]
    if {[llength $inner]} {
      utl::info FLW 65 "wide tree at $driver_name: [llength $inner] gates of other wide trees moved to its root"
    }
    incr tree
  }
  utl::info FLW 64 "wide trees rebuilt: $tree"
}
