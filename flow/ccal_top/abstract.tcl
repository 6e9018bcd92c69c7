# Block abstract for the chip: signal pins, supply pins on M8 and M9, blockages up to M7

read_db $::env(IN_DB)
set block [ord::get_db_block]
set out_lef $::env(OUT_LEF)

# pdngen pins the M8 mesh only where its straps meet the die edge, so in this session every M8 strap
# of a supply net becomes a shape of its pin, and the chip sees the whole mesh.
foreach name {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $out_lef.full

# The chip's grid lands on the M8 and M9 straps, so those layers carry the supply pins and no
# blockage. pdngen also pins the M1 and M2 rail ends at the west and east edges, which the chip
# must not take as supply connections, so they are dropped.
set supply_layers {M8 M9}
set in [open $out_lef.full]
set out [open $out_lef.part w]
set section ""
set keep 1
set kept {}
while {[gets $in line] >= 0} {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set section supply
  } elseif {[regexp {^  OBS$} $line]} {
    set section blockage
  } elseif {[regexp {^  END} $line]} {
    set section ""
  }
  if {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {($section eq "supply") == ($layer in $supply_layers)}]
    if {$keep} {
      dict incr kept "$section $layer"
    }
  } elseif {![regexp {^\s+(RECT|POLYGON)} $line]} {
    set keep 1
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out
file delete $out_lef.full

foreach layer $supply_layers {
  if {![dict exists $kept "supply $layer"]} {
    utl::error FLW 121 "the abstract has no supply pin on $layer"
  }
}
file rename -force $out_lef.part $out_lef
