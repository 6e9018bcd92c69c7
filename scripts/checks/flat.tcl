# Flat block in sta at one corner and mode, each tile copy with the tile's own parasitics

set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Cell names of the block's levels, which make exports
foreach variable {TILE_NAME TOP_NAME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set; run the check through make"
  }
}
set tile_name $::env(TILE_NAME)
set top_name $::env(TOP_NAME)

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file for $name at '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'; a full sign-off run of each level writes it"
  }
  return $::env($name)
}

# Liberty of the corner, every Vt in use
#
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because the condition on its falling
# arc disables the default one, so scan shift would lose every gated register. The SEQ files are read
# from a copy without that condition.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    set path $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
    if {$kind eq "SEQ"} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$count} {
        fail "$path has no conditional falling arc on its clock gates; the copy is no longer needed or the file changed"
      }
      set path $work/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $path
  }
}

# Netlists
read_verilog [input TILE_NETLIST]
read_verilog [input TOP_NETLIST]
if {![link_design $top_name]} {
  fail "$top_name does not link with the tile's netlist"
}
set tiles [get_cells -filter "ref_name == $tile_name"]
if {[llength $tiles] != 8} {
  fail "the top holds [llength $tiles] $tile_name instances, expected 8"
}

# Parasitics, each file with its own divider. A net that the netlist lacks fails the check, since
# it would be timed with no wire at all.
proc read_parasitics {path {instance ""}} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match *D_NET* $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  sta::redirect_string_begin
  if {$instance eq ""} {
    set ok [read_spef $path]
  } else {
    set ok [read_spef -path $instance $path]
  }
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  if {!$ok} {
    fail "$path does not read"
  }
  set missing [regexp -all {Warning 16(48|50)} $messages]
  if {$missing} {
    fail "$path names $missing nets or pins that the netlist lacks, for example [lindex [regexp -inline {Warning 16(?:48|50)[^\n]*} $messages] 0]"
  }
}

# The top's netlist is flat, so a slash in its SPEF's names belongs to the name, not to a path.
# The copy escapes every slash in the name map and divides with a slash, as the netlist does.
proc flat_copy {path} {
  global work
  set copy $work/[file rootname [file tail $path]]_flat.spef
  set in [open $path]
  set out [open $copy w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)(.*)$} $line -> key name rest]} {
      set line "$key [string map {/ \\/} $name]$rest"
    } elseif {$section eq "map" && [string trim $line] ne ""} {
      set section ""
    }
    if {[regexp {^\*DIVIDER\s} $line]} { set line "*DIVIDER /" }
    puts $out $line
  }
  close $in
  close $out
  return $copy
}
read_parasitics [flat_copy [input TOP_SPEF]]
set tile_spef [input TILE_SPEF]
foreach tile $tiles {
  read_parasitics $tile_spef [get_full_name $tile]
}
puts "flat $top_name at $corner in $mode: [llength [get_cells -hierarchical *]] instances, parasitics from [file tail $::env(TOP_SPEF)] and [file tail $tile_spef] x 8"

# Reference registers of the port budgets
#
# The budgets count from the mean clock arrival at the top's own registers, as the top's sign-off run
# reads them with the tiles as macros. Counted here over every register of the flat block, the tiles'
# among them, they would count from another register. The registers that the top's sign-off run chose
# in this mode and at this corner are read from the constraints as it applied them, and the top's SDC
# counts from them when port_reference_pins is set.
set reference_sdc [input TOP_REFERENCE_SDC]
set stream [open $reference_sdc]
set references {}
while {[gets $stream line] >= 0} {
  if {![string match *-reference_pin* $line]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    close $stream
    fail "$reference_sdc: a port delay with a reference pin that does not parse: $line"
  }
  dict set references $clock $pin 1
}
close $stream
set ::port_reference_pins {}
foreach clock {clk ring_clk} {
  if {![dict exists $references $clock]} {
    fail "$reference_sdc names no reference register for $clock"
  }
  set pins [dict keys [dict get $references $clock]]
  if {[llength $pins] != 1} {
    fail "$reference_sdc names [llength $pins] reference registers for $clock: $pins"
  }
  # The top's netlist is flat, so every slash but the pin's own belongs to the instance's name.
  set pin [lindex $pins 0]
  set split [string last / $pin]
  set name [string map {/ \\/} [string range $pin 0 [expr {$split - 1}]]][string range $pin $split end]
  dict set ::port_reference_pins $clock $name
  puts "port budgets on $clock count from [lindex $pins 0], as in the top's sign-off run"
}

# Constraints of the mode, with the clocks propagated through the trees
set ::clock_tree_built 1
read_sdc constraints/${top_name}_$mode.sdc
set_propagated_clock [all_clocks]
