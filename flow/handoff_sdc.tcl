# Hand-off SDC of one level, mode and corner, with the port budgets written as plain delays

set project_sdc $::env(SDC)
set out_sdc $::env(OUT_SDC)
source flow/common/handoff_timing.tcl

# Project constraints as sign-off reads them, with the clocks propagated through the routed trees
set ::clock_tree_built 1
read_sdc $project_sdc

# Replay of the project SDC
# A second interpreter runs the file again with the SDC commands recorded instead of applied, so that
# its loops and switches are resolved and every comment keeps its place. Object queries come back as
# their own text, marked by a leading \x01.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing set_driving_cell
  set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout set_timing_derate
  set_units set_max_time_borrow set_min_pulse_width set_clock_gating_check set_ideal_network
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
  all_clocks all_registers
}
set replay [interp create]
set records {}
set references {}
set sourced_lines {}

proc record {line command arguments} {
  lappend ::records [list $line $command $arguments]
}

# The reference register that at_mean_arrival picks in this session, for each clock
proc reference {clock} {
  set words [at_mean_arrival $clock]
  if {[set index [lsearch -exact $words -reference_pin]] < 0} {
    fail "at_mean_arrival $clock gave no reference pin ($words); is the clock propagated?"
  }
  dict set ::references $clock [lindex $words $index+1]
  return [list -clock $clock -reference_pin "\x02$clock"]
}

proc sourced {line path} {
  if {$path ne "/opt/signoff/sdc.tcl"} {
    fail "$::project_sdc line $line sources $path, which the hand-off can't replace"
  }
  lappend ::sourced_lines $line
}

# A word as written: a list of plain names in one pair of braces, so that no name gets braces of its own
set quote_body {
  if {![catch {llength $word}] && [llength $word] && [regexp {^[^\s{}"\\]+$} [join $word ""]]} {
    set text [join $word " "]
    return [expr {[regexp {[\s\[\]$;]} $text] ? "{$text}" : $text}]
  }
  return [list $word]
}
proc quote {word} $quote_body
interp eval $replay [list proc quote {word} $quote_body]

interp alias $replay record {} record
interp alias $replay reference {} reference
interp alias $replay sourced {} sourced
foreach command $sdc_commands {
  interp eval $replay [list proc $command args [string map [list @ $command] {
    record [dict get [info frame -1] line] @ $args
  }]]
}
foreach command $query_commands {
  interp eval $replay [list proc $command args [string map [list @ $command] {
    return "\x01\[@ [word_list $args]\]"
  }]]
}
interp eval $replay {
  proc word_list {words} {
    join [lmap word $words { expr {[string index $word 0] eq "\x01" ? [string range $word 1 end] : [quote $word]} }]
  }
  proc at_mean_arrival {clock} {
    reference $clock
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival has no plain SDC form; use at_mean_arrival"
  }
  rename source replay_source
  proc source {path} {
    sourced [dict get [info frame -1] line] $path
  }
}
if {[catch {interp eval $replay [list replay_source $project_sdc]} message]} {
  fail "$project_sdc does not replay: $message"
}

# Arrival of the clock's rising edge at the reference register, late for -max and early for -min,
# which is how OpenSTA applies -reference_pin to input and output delays alike
proc reference_arrival {clock side} {
  set pin [dict get $::references $clock]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> path_clock] || $path_clock ne $clock} continue
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {![llength $found]} {
    fail "no propagated $clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# One written command from its words
proc command_text {command words} {
  set text $command
  foreach word $words {
    if {[string index $word 0] eq "\x01"} {
      append text " " [string range $word 1 end]
    } elseif {[string first "\x01" $word] >= 0 || [string first "\x02" $word] >= 0} {
      fail "$command takes an object list that the hand-off can't write: [string map {\x01 {} \x02 {}} $word]"
    } else {
      append text " " [quote $word]
    }
  }
  return $text
}

# A port delay against a reference register as plain delays against the clock's ideal edge: the budget
# plus the reference arrival for an input, minus it for an output
proc port_delay {command words} {
  set options {}
  set positional {}
  set clock ""
  set sides {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -exact -- $word {
      -reference_pin {
        set clock [string range [lindex $words [incr index]] 1 end]
      }
      -clock {
        lappend options $word [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall - -level_sensitive - -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {
        lappend options $word
      }
      default {
        lappend positional $word
      }
    }
  }
  if {$clock eq ""} {
    return [list [command_text $command $words]]
  }
  if {[llength $positional] != 2} {
    fail "$command [string map {\x01 {} \x02 {}} $words]: expected a delay and an object list"
  }
  lassign $positional budget objects
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set delay [format %.3f [expr {$budget + $sign * [reference_arrival $clock $side]}]]
    lappend lines [command_text $command [list {*}$options -$side $delay $objects]]
  }
  return $lines
}

# Written commands by source line
set written {}
foreach entry $records {
  lassign $entry line command words
  if {$command in {set_input_delay set_output_delay}} {
    set lines [port_delay $command $words]
  } else {
    set lines [list [command_text $command $words]]
  }
  foreach text $lines {
    dict lappend written $line $text
  }
}

# Reference note in place of the sourced file
set note {}
dict for {clock pin} $references {
  lappend note [format "# %s: %s, late %.3f ps, early %.3f ps" $clock [get_full_name $pin] \
    [reference_arrival $clock max] [reference_arrival $clock min]]
}
set note [linsert $note 0 \
  "# The budgets below are written against the ideal clock edge. Each input delay adds the $corner arrival of its" \
  "# clock at the register nearest the mean arrival to the budget, and each output delay subtracts it, the" \
  "# late arrival for -max and the early one for -min. They hold only with the clocks propagated."]
lappend note "set_propagated_clock \[all_clocks\]"

# The file, line by line
set stream [open $project_sdc]
set source_lines [split [read $stream] \n]
close $stream
set inputs [list [file tail $::env(NETLIST)] [file tail $::env(SPEF)]]
if {$level eq $top_name} {
  lappend inputs [file tail $::env(TILE_LIB)]
}
set text [list "# Generated by flow/handoff_sdc.tcl from $project_sdc for $corner, with [join [lrange $inputs 0 end-1] {, }] and [lindex $inputs end]"]
set blank 0
for {set index 0} {$index < [llength $source_lines]} {incr index} {
  set line [expr {$index + 1}]
  set content [string trim [lindex $source_lines $index]]
  if {[dict exists $written $line]} {
    lappend text {*}[dict get $written $line]
  } elseif {$line in $sourced_lines} {
    lappend text {*}$note
  } elseif {[string index $content 0] eq "#"} {
    lappend text $content
  } elseif {$content eq "" && !$blank} {
    lappend text ""
  }
  set blank [expr {[lindex $text end] eq ""}]
}
set stream [open $out_sdc.part w]
puts -nonewline $stream [join $text \n]
close $stream
file rename -force $out_sdc.part $out_sdc
puts "$out_sdc: [dict size $written] source lines written, references [join [lmap {clock pin} $references { list $clock [get_full_name $pin] }] {, }]"
