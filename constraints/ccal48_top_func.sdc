# ccal48_top, functional mode (correction, calibration and self-test)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Configuration and status cross as held words behind a toggle that
# passes two synchronizer flops, so every crossing path is bounded to one core period and has no hold check.
set_max_delay 1000 -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_max_delay 1000 -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Test controls
# Held low because scan_en only selects the shift path and opens every clock gate, and test_mode only bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Resets
# Both are asserted asynchronously and released through synchronizers, so the pins are bounded to one
# core period and have no hold check.
set_max_delay 1000 -from [get_ports rst_n] -ignore_clock_latency
set_max_delay 1000 -from [get_ports ring_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The clock ports are driven as in sign-off, except in the timing-view sessions, because write_timing_model folds their driver into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# Loads
set_load 2 [get_ports {raw_code[*] raw_valid[*]}]
set_load 4 [get_ports {swap_ctl[*]}]
set_load 10 [get_ports {pix_data[*] pix_valid pix_ready}]
set_load 4 [get_ports {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame}]
set_load 4 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, counted from the mean clock arrival at the top's own registers, the block's port registers
# (specification, "48-column derivative", "Port budget reference"). The tiles are macros here, so their
# registers are not counted. The flat block holds every register, so its checks set port_reference_pins to
# the registers that the top's sign-off run chose at the same mode and corner, and count from those.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pins]} {
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
  set ring_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
} else {
  set core_outside [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]
}

# Raw codes and swap control on the north edge
set_input_delay {*}$core_outside -max 350 [get_ports {raw_code[*] raw_valid[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {raw_code[*] raw_valid[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {swap_ctl[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {swap_ctl[*]}]

# Pixel stream on the south edge
set_input_delay {*}$core_outside -max 500 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {pix_data[*] pix_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_data[*] pix_valid}]

# Register ring on the west edge
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan chains on the south edge, 0 to 15 through the tiles on clk and 16 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]
