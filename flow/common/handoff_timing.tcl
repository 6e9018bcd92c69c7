# One level of the hand-off in sta at one corner: its netlist, the tile's view under the top, and its parasitics

set level $::env(LEVEL)
set corner $::env(CORNER)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Cell names of the block's levels, which make exports
foreach variable {TILE_NAME TOP_NAME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set; run the session through make"
  }
}
set tile_name $::env(TILE_NAME)
set top_name $::env(TOP_NAME)

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file for $name at '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
  }
  return $::env($name)
}

# Liberty of the corner, every Vt in use
# The kit's clock gate passes no rising edge in OpenSTA while its SE is held at 1, so scan shift would
# lose every gated register and the reference register with them. The SEQ files are read from a copy
# without the condition on the gate's falling arc, as sign-off reads them.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    set path $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
    if {$kind eq "SEQ"} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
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

# Netlist, with the tile as its timing view under the top, as sign-off times the top
if {$level eq $top_name} {
  read_liberty [input TILE_LIB]
  if {![llength [get_lib_cells -quiet */$tile_name]]} {
    fail "$::env(TILE_LIB) has no cell $tile_name"
  }
}
read_verilog [input NETLIST]
if {![link_design $level]} {
  fail "$level does not link"
}

# Parasitics
# The top's netlist is flat, so a slash in its SPEF's names is part of the name. The flow escapes
# some of them, and the copy escapes the rest, as the netlist does.
set spef [input SPEF]
if {$level eq $top_name} {
  set copy $work/[file rootname [file tail $spef]]_flat.spef
  set in [open $spef]
  set out [open $copy w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)(.*)$} $line -> key net rest]} {
      set line "$key [string map {\x00 \\/ / \\/} [string map {\\/ \x00} $net]]$rest"
    } elseif {$section eq "map" && [string trim $line] ne ""} {
      set section ""
    }
    puts $out $line
  }
  close $in
  close $out
  set spef $copy
}
sta::redirect_string_begin
set read [read_spef $spef]
set messages [sta::redirect_string_end]
if {$spef ne $::env(SPEF)} {
  file delete $spef
}
if {!$read} {
  fail "$::env(SPEF) does not read"
}
set missing [regexp -all {Warning 16(48|50)} $messages]
if {$missing} {
  fail "$::env(SPEF) names $missing nets or pins that the netlist lacks, for example [lindex [regexp -inline {Warning 16(?:48|50)[^\n]*} $messages] 0]"
}
