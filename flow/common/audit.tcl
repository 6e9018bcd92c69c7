# Flow audit of a placed database in one mode, stopping on any finding

read_db $::env(IN_DB)
set corners SS
source flow/common/libraries.tcl
set block [ord::get_db_block]
set findings {}

# Constraints that match nothing
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(SDC_FILE)} read_error]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$read_failed} {
  lappend findings "the constraints do not read: $read_error"
}
foreach line [split $sdc_log \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend findings "constraints: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops, missing port delays
#
# OpenSTA passes no edge through an ICG whose SE is held at 1, though the cell passes the clock then.
# Those SE pins are set back to 0 for this check only, so the registers behind the gates are judged.
set open_gates [lmap pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] ne "1"} continue
  set pin
}]
if {[llength $open_gates]} {
  suppress_message STA 1521
  set_case_analysis 0 $open_gates
  puts "note: [llength $open_gates] clock gates held open by SE are timed as enabled gates"
}

set setup_report $::env(REPORT_DIR)/check_setup.txt
check_setup -verbose > $setup_report
set report_file [open $setup_report]
set lines [split [string trim [read $report_file]] \n]
close $report_file
if {[llength $lines] && [lindex $lines 0] ne ""} {
  lappend findings "check_setup: [llength $lines] lines in $setup_report, starting with [lindex $lines 0] [lindex $lines 1]"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend findings "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name is not inside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend findings "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [[$first getBBox] overlaps [$second getBBox]]} {
      lappend findings "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$floating > 5} {
  lappend findings "[expr {$floating - 5}] more supply pins are unconnected"
}
# Before legalization the cells' rail pins sit off the rows, so only the grid's own shapes are traced then.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y0 [[lindex [$block getRows] 0] getOrigin]
set legal 1
foreach inst [$block getInsts] {
  if {([lindex [$inst getOrigin] 1] - [lindex $row_y0 1]) % $row_height} {
    set legal 0
    break
  }
}
set grid_mode [expr {$legal ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getBTerms]]} {
    lappend findings "supply $net_name has no special net with block pins"
    continue
  }
  utl::redirectStringBegin
  set grid_failed [catch {check_power_grid -net $net_name {*}$grid_mode} grid_error]
  set grid_log [utl::redirectStringEnd]
  puts -nonewline $grid_log
  if {$grid_failed || [regexp {(WARNING|ERROR) PSM-} $grid_log]} {
    lappend findings "power grid of $net_name: [string trim "$grid_error [lindex [regexp -all -inline {(?:WARNING|ERROR) PSM-[^\n]*} $grid_log] 0]"]"
  }
}

if {[llength $findings]} {
  foreach finding $findings {
    puts "FAIL $finding"
  }
  utl::error FLW 40 "audit of $::env(IN_DB) with $::env(SDC_FILE): [llength $findings] findings"
}
utl::info FLW 41 "audit of $::env(IN_DB) with $::env(SDC_FILE): [llength $macros] macros, [expr {$legal ? {legal cells} : {cells not yet legalized}}], no findings"
