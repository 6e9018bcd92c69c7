# deliberate test bug: every other standard cell of the tile's database is swapped to its SLVT twin
set path [expr {[info exists ::env(DB)] ? $::env(DB) : "build/ccal_tile/6_final.odb"}]
read_db $path
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"
write_db $path
