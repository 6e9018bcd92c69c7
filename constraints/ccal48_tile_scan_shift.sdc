# ccal48_tile, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Held high because the tester keeps every flop on its chain and every clock gate open while it shifts.
set_case_analysis 1 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The clock port is driven as in sign-off, except in the timing-view sessions, because write_timing_model folds its driver into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Loads
set_load 2 [get_ports {raw_code[*] raw_valid}]
set_load 4 [get_ports {swap_ctl[*]}]
set_load 10 [get_ports {pixel[*] pixel_valid pixel_start status_* weight_rdata[*] scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, counted from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Raw codes from the north band
# The band's port buffer is the driving cell above, so its delay comes on top of the block's 350 ps.
set_input_delay {*}$outside -max 350 [get_ports {raw_code[*] raw_valid}]
set_input_delay {*}$outside -min 0 [get_ports {raw_code[*] raw_valid}]

# Swap control to the north band
# 400 ps at the block pin plus 50 ps for the band's port buffer.
set_output_delay {*}$outside -max 450 [get_ports {swap_ctl[*]}]
set_output_delay {*}$outside -min 0 [get_ports {swap_ctl[*]}]

# Reset and commands from the registers under the tile
set_input_delay {*}$outside -max 250 [get_ports {reset ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {reset ctl_*}]

# Pixels, status and read data to the centre of the strip
set_output_delay {*}$outside -max 500 [get_ports {pixel[*] pixel_valid pixel_start status_* weight_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pixel[*] pixel_valid pixel_start status_* weight_rdata[*]}]

# Scan chains to and from the neighbouring tiles
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
