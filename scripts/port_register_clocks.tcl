# Clock arrival of each port register of a tile, with the clock buffers ahead of it
#
# A report for reading the tree, not a check: signoff's 'clocks' check judges the port-register skew.
# Port registers are the flops that an input port reaches through logic alone, and those that drive an
# output port so. Clock gates are left out, as the skew limit counts registers only.
#
#   IN_DB=build/ccal48_tile/6_final.odb SPEF=build/ccal48_tile/6_final.spef CORNER=SS OUT=report.txt \
#     openroad -no_init -no_splash -exit scripts/port_register_clocks.tcl
#
# Without SPEF the database is timed on placement estimates. Each line of OUT gives the direction,
# the register, its clock arrival in ps and the buffers back to the clock port, each as
# instance:cell:arrival at its output. The last lines give the mean, the latest and earliest register
# and the number of registers more than 50 ps from the mean.

foreach name {IN_DB CORNER OUT TILE_NAME} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(IN_DB)
set corners $::env(CORNER)
source flow/common/libraries.tcl
read_sdc constraints/$::env(TILE_NAME)_func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_wns

# Registers at the ports, by their timing paths
set inputs {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend inputs [sta::get_property $end endpoint]
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 2000 \
  -unique_paths_to_endpoint] {
  lappend outputs [sta::get_property $end startpoint]
}

# Buffers from a clock pin back to the port, each with its cell and output arrival
proc clock_path {pin} {
  set found {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} { set driver $other }
    }
    if {$driver eq ""} break
    set name [get_full_name $driver]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set cell [get_property [get_cells $instance] ref_name]
    lappend found "$instance:$cell:[format %.1f [get_property $driver arrival_max_rise]]"
    set pin [get_pins -quiet $instance/A]
    if {$pin eq ""} { set pin [get_pins -quiet $instance/CLK] }
    if {$pin eq ""} break
  }
  return $found
}

set stream [open $::env(OUT) w]
set arrivals {}
foreach {direction pins} [list in $inputs out $outputs] {
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $arrivals $instance]} continue
    set clock_pin [get_pins -quiet $instance/CLK]
    if {$clock_pin eq "" || [string match ICG* [get_property [get_cells $instance] ref_name]]} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    dict set arrivals $instance $arrival
    puts $stream "$direction $instance [format %.1f $arrival] [join [clock_path $clock_pin] { }]"
  }
}
if {![dict size $arrivals]} {
  close $stream
  error "no port register found"
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set sorted [lsort -real -stride 2 -index 1 $arrivals]
set over 0
foreach value $values {
  if {abs($value - $mean) > 50} { incr over }
}
set summary [format "%d port registers at %s: mean %.1f ps, earliest %s at %.1f, latest %s at %.1f, %d more than 50 ps from the mean" \
  [llength $values] $::env(CORNER) $mean [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end] $over]
puts $stream $summary
close $stream
puts $summary
