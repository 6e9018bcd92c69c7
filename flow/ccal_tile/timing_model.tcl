# Tile timing view at one corner (slow, typ or fast)

read_db $::env(IN_DB)
set view $::env(VIEW)

# One corner a session, since with several loaded every view gets the slow clock to output.
set corners [dict get {slow SS typ TT fast FF} $view]
source flow/common/libraries.tcl

# Routed parasitics where the stage wrote them, read before the constraints so that the
# budgets' reference register is picked on the routed clock arrivals
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Once the tile has a clock tree, the view carries its propagated insertion
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]

# No driver on the clock port, which write_timing_model would fold into every arc
set ::timing_model_view 1
read_sdc constraints/$::env(TILE_NAME)_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name $::env(TILE_NAME)_$view -cell_name $::env(TILE_NAME) $::env(OUT_LIB)
