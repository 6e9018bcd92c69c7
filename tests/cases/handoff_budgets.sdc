# Block port budgets against the neighbours' clocks
# Each group of ports has a virtual clock of its own, so that it is reported alone. The session sets their
# latencies for its corner.

# Capture strip on the north edge
create_clock -name strip_codes -period 1000
create_clock -name strip_valid -period 1000
create_clock -name strip_swap -period 1000
set_input_delay 350 -max -clock strip_codes -add_delay [get_ports *raw_code*]
set_input_delay 0 -min -clock strip_codes -add_delay [get_ports *raw_code*]
set_input_delay 350 -max -clock strip_valid -add_delay [get_ports *raw_valid*]
set_input_delay 0 -min -clock strip_valid -add_delay [get_ports *raw_valid*]
set_output_delay 400 -max -clock strip_swap -add_delay [get_ports *swap_ctl*]
set_output_delay 0 -min -clock strip_swap -add_delay [get_ports *swap_ctl*]

# Output interface block across the die
create_clock -name interface_ready -period 1000
create_clock -name interface_pixels -period 1000
set_input_delay 500 -max -clock interface_ready -add_delay [get_ports *pix_ready]
set_input_delay 0 -min -clock interface_ready -add_delay [get_ports *pix_ready]
set_output_delay 500 -max -clock interface_pixels -add_delay [get_ports {*pix_data* *pix_valid}]
set_output_delay 0 -min -clock interface_pixels -add_delay [get_ports {*pix_data* *pix_valid}]

# Neighbours on the register ring
create_clock -name ring_previous -period 10000
create_clock -name ring_next -period 10000
set_input_delay 4000 -max -clock ring_previous -add_delay [get_ports {ring_in_data* ring_in_frame}]
set_input_delay 0 -min -clock ring_previous -add_delay [get_ports {ring_in_data* ring_in_frame}]
set_output_delay 4000 -max -clock ring_next -add_delay [get_ports {ring_out_data* ring_out_frame}]
set_output_delay 0 -min -clock ring_next -add_delay [get_ports {ring_out_data* ring_out_frame}]

# Uncertainty as on the block's own clocks
set neighbours [get_clocks {strip_* interface_* ring_previous ring_next}]
set_clock_uncertainty -setup 30 $neighbours
set_clock_uncertainty -hold 10 $neighbours
