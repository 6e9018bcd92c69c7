# Hand-off views in a parent of two blocks, or the flat routed block under the same budgets; both are judged

set view $::env(VIEW)
set corner $::env(CORNER)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Block views and the parent
if {$view eq "model"} {
  if {![info exists ::env(TOP_NAME)] || $::env(TOP_NAME) eq ""} {
    fail "TOP_NAME is not set; run the check through make"
  }
  set top_name $::env(TOP_NAME)
  set handoff $::env(HANDOFF_DIR)
  set library $handoff/${top_name}_[dict get {SS slow TT typ FF fast} $corner].lib
  set abstract $handoff/$top_name.lef
  foreach path [list $library $abstract] {
    if {![file isfile $path]} {
      fail "no $path; make handoff writes it"
    }
  }

  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef $abstract} message]} {
    fail "$abstract does not read: $message"
  }
  read_verilog $::env(PARENT)
  link_design ccal_pair
  set corners $corner
  source flow/common/libraries.tcl
  if {[catch {read_liberty -corner $corner $library} message]} {
    fail "$library does not read: $message"
  }
  set cell [get_lib_cells -quiet */$top_name]
  set master [[ord::get_db] findMaster $top_name]
  if {![llength $cell] || $master eq "NULL"} {
    fail "$top_name is missing from [expr {[llength $cell] ? $abstract : $library}]"
  }

  # The abstract and the model must name the same pins
  set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    get_name $pin
  }]]
  set abstract_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  if {$model_pins ne $abstract_pins} {
    set only_model [lmap pin $model_pins { if {$pin in $abstract_pins} continue; set pin }]
    set only_abstract [lmap pin $abstract_pins { if {$pin in $model_pins} continue; set pin }]
    fail "the model and the abstract differ: [llength $only_model] pins only in the model ([lrange $only_model 0 4]), [llength $only_abstract] only in the abstract ([lrange $only_abstract 0 4])"
  }
  puts "[file tail $library] and [file tail $abstract]: [llength $model_pins] pins, the same in both"

  read_sdc $::env(PARENT_SDC)
} else {
  # Clock ports undriven, as the views were written
  set ::timing_model_view 1
  source scripts/checks/flat.tcl
}

# Neighbours' clocks
# The capture strip and the output interface block are balanced to 600 ps of insertion at SS, and at
# another corner scale like the block's own tree. A ring neighbour is another block, whose ring registers
# sit at the same mean arrival as ours. Both come from the top's sign-off run.
set report $::env(TOP_REPORT)
if {[catch {open $report} stream]} {
  fail "no sign-off report $report"
}
set text [read $stream]
close $stream
proc arrival {name} {
  global text report
  if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> seconds]} {
    fail "$report has no figure $name"
  }
  return [expr {$seconds * 1000.0}]
}
set neighbour_latency [expr {600.0 * [arrival clock_arrival_clk_func_${corner}_ns] / [arrival clock_arrival_clk_func_SS_ns]}]
set ring_latency [arrival clock_arrival_ring_clk_func_${corner}_ns]

read_sdc $::env(BUDGETS)
set_clock_latency $neighbour_latency [get_clocks {strip_* interface_*}]
set_clock_latency $ring_latency [get_clocks {ring_previous ring_next}]
puts [format "%s at %s: neighbours at %.1f ps, ring neighbours at %.1f ps" $view $corner $neighbour_latency $ring_latency]

# Worst slack of each group of ports, by the neighbour's clock
set groups {
  raw_code                {-from strip_codes}
  raw_valid               {-from strip_valid}
  swap_ctl                {-to strip_swap}
  pix_ready               {-from interface_ready}
  "pix_data, pix_valid"   {-to interface_pixels}
  "ring in"               {-from ring_previous}
  "ring out"              {-to ring_next}
}
if {$view eq "model"} {
  lappend groups "ring, block to block" {-through u_west/ring_out_*}
}
set results {}
set failures 0
foreach {name selection} $groups {
  lassign $selection option objects
  set objects [expr {$option eq "-through" ? [get_pins $objects] : [get_clocks $objects]}]
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set paths [find_timing_paths $option $objects -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "no $check path for $name"
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
    if {$slack < 0} {
      incr failures
    }
    dict set results "$name\t$check" $slack
    puts [format "  %-4s %-22s %-5s %8.1f ps  %s -> %s" $verdict $name $check $slack $start $end]
    report_checks $option $objects -path_delay $side -format full_clock_expanded -digits 1 \
      > $check_dir/${view}_${corner}_[string map {" " _ , ""} $name]_$check.rpt
  }
}

set table [open $check_dir/${view}_$corner.tsv w]
dict for {key slack} $results {
  puts $table [format "%s\t%.1f" $key $slack]
}
close $table

# Model against flat, from the model session of the same corner
if {$view eq "flat"} {
  set model_table $check_dir/model_$corner.tsv
  if {[catch {open $model_table} stream]} {
    fail "no $model_table; the model session of $corner runs first"
  }
  set model {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name check slack
    dict set model "$name\t$check" $slack
  }
  close $stream
  puts [format "  %-22s %-5s %9s %9s %9s" "ports" check model flat model-flat]
  dict for {key slack} $results {
    if {![dict exists $model $key]} {
      fail "$model_table has no row for [string map {\t " "} $key]"
    }
    lassign [split $key \t] name check
    set model_slack [dict get $model $key]
    puts [format "  %-22s %-5s %9.1f %9.1f %9.1f" $name $check $model_slack $slack [expr {$model_slack - $slack}]]
  }
  puts "flat at $corner compared with the model"
  # The flat block is judged as well: the models read the pixel outputs' hold up to 83 ps better than
  # the flat block does, so a miss that only flat timing shows must fail the check.
  if {$failures} {
    fail "$failures port checks of the flat block miss their budget at $corner"
  }
  puts "PASS every port of the flat block meets its budget at $corner"
  exit 0
}

if {$failures} {
  fail "$failures port checks miss their budget at $corner"
}
puts "PASS every port meets its budget at $corner"
