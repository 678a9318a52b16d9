# REFERENCE ARRIVALS
# Port budgets count from the mean clock arrival at the registers. The mode sets the clock that
# times each group of ports, because the test modes move some domains onto scan_clk.
set dsp_outside [at_mean_arrival $dsp_port_clock]
set mon_outside [at_mean_arrival $mon_port_clock]
set ring_outside [at_mean_arrival $ring_port_clock]
set scan_outside [at_mean_arrival scan_clk]

# SAMPLES IN, WEST
# samp_ready mirrors the input budget, so the sender keeps 550 ps for its own logic.
set_input_delay {*}$dsp_outside -max 450 [get_ports {samp_valid samp_data*}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {samp_valid samp_data*}]
set_output_delay {*}$dsp_outside -max 550 [get_ports samp_ready]
set_output_delay {*}$dsp_outside -min 0 [get_ports samp_ready]

# DAC, EAST
set_output_delay {*}$dsp_outside -max 550 [get_ports {dac_valid dac_data*}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {dac_valid dac_data*}]

# RECEIVE PASS-THROUGH, NORTH TO SOUTH
set_input_delay {*}$dsp_outside -max 500 [get_ports {rx_in*}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {rx_in*}]
set_output_delay {*}$dsp_outside -max 500 [get_ports {rx_out*}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {rx_out*}]

# MONITOR CAPTURE, NORTH
set_input_delay {*}$mon_outside -max 600 [get_ports {cap_valid cap_data*}]
set_input_delay {*}$mon_outside -min 0 [get_ports {cap_valid cap_data*}]

# REGISTER RING, NORTH
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# TEST, SOUTH
# The tester gets 2 ns on each side of a 10 ns scan_clk period, which leaves the chains 6 ns
# after the OCC multiplexer and the tree.
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out*}]

# RESETS AND STRAP
# These pins are asynchronous. The zero delay only gives their paths a launching clock, so that
# the bounds of the crossing constraints apply to them.
set_input_delay {*}$dsp_outside 0 [get_ports dsp_rst_n]
set_input_delay {*}$mon_outside 0 [get_ports mon_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports slice_id*]
