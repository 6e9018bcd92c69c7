# Parent of two blocks, functional mode

# Block clocks at the block pins
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads, as the block was signed off with
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2 [get_ports {*raw_code* *raw_valid*}]
set_load 4 [get_ports *swap_ctl*]
set_load 10 [get_ports {*pix_data* *pix_valid *pix_ready}]
set_load 4 [get_ports {ring_in_* ring_out_*}]

# The chip's tree delivers the clocks at the block pins, and each model counts the block's insertion
# from there. With an ideal clock the timer takes the model's clock tree path off again and times the
# block's registers at the ideal edge, so the clocks are propagated.
set_propagated_clock [get_clocks {clk ring_clk}]

# Each model holds one clock-to-output table, timed on the late paths under the block's 5% derates, which
# a hold check would take for the early delay as well. Early paths through the models are derated by
# 0.95 / 1.05 to bring them back.
set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_cells {u_west u_east}]
