# Block timing view at one corner (slow, typ or fast), with the tiles' views of the same corner

read_db $::env(IN_DB)
set view $::env(VIEW)

# One corner a session, since with several loaded every view gets the slow clock to output.
set corners [dict get {slow SS typ TT fast FF} $view]
source flow/common/libraries.tcl
read_liberty $::env(TILE_VIEWS)/$::env(TILE_NAME)_$view.lib
if {![llength [get_lib_cells -quiet */$::env(TILE_NAME)]]} {
  utl::error FLW 120 "$::env(TILE_VIEWS)/$::env(TILE_NAME)_$view.lib has no cell $::env(TILE_NAME)"
}

# Routed parasitics ahead of the constraints, so that the budgets' reference register is picked
# on the routed clock arrivals
read_spef $::env(SPEF)

# No driver on the clock ports, which write_timing_model would fold into every arc
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/$::env(TOP_NAME)_func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(TOP_NAME)_$view -cell_name $::env(TOP_NAME) $::env(OUT_LIB)
