set constraint_directory [file dirname [info script]]

source $constraint_directory/clocks.sdc

# MODE
# Test mode, so the ring multiplexer selects scan_clk for the ring domain.
set_case_analysis 1 [get_ports test_mode]
# Capture, so each OCC gives its programmed fast pulses and the launch-capture paths are timed at
# the functional periods. The enable from the pulse counter to the clock gate is timed at the
# full fast rate.
set_case_analysis 0 [get_ports scan_en]

# The timer's clock network ignores case analysis, so each multiplexer's unused clock arc is
# also disabled. Here scan_clk is unused at the OCC multiplexers.
set_disable_timing -from B1 -to Y [get_cells {u_occ_dsp.u_clock_mux.u_mux u_occ_mon.u_clock_mux.u_mux}]
# ring_clk is unused at the ring multiplexer.
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]

source $constraint_directory/environment.sdc

# PORTS
# The fast domains capture on their own clocks and the ring domain on scan_clk.
source /opt/signoff/sdc.tcl
set dsp_port_clock dsp_clk
set mon_port_clock mon_clk
set ring_port_clock scan_clk
source $constraint_directory/ports.sdc

# SCAN PORTS
# The chains shift only in shift mode, where scan_in and scan_out are timed against scan_clk. In
# this mode the test controller holds scan_in at 0 and scan_en is 0, so no flop takes its scan
# input.
set_case_analysis 0 [get_ports {scan_in*}]
# chain ends, sampled only in shift mode
set_false_path -to [get_ports {scan_out*}]

# CROSSINGS
source $constraint_directory/crossings.sdc
