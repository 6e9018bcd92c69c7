# deliberate test bug: tile 3 moves 20 um east in the top's database, which widens the channel to its west
set path [expr {[info exists ::env(DB)] ? $::env(DB) : "build/ccal_top/6_final.odb"}]
read_db $path
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {g_tile\\?\[3\\?\]\.u_tile$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 20.0]}] $y
  $inst setPlacementStatus FIRM
  incr moved
}
if {$moved != 1} { error "tile 3 not found in $path" }
write_db $path
