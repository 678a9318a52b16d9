set constraint_directory [file dirname [info script]]

source $constraint_directory/clocks.sdc

# MODE
# Test mode, so both OCC multiplexers and the ring multiplexer select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift, so every scan flop takes its scan input and the OCC gates stay closed.
set_case_analysis 1 [get_ports scan_en]

# The timer's clock network ignores case analysis, so each multiplexer's unused clock arc is
# also disabled. Here the fast clocks and ring_clk are unused at the multiplexers.
set_disable_timing -from A1 -to Y [get_cells {u_occ_dsp.u_clock_mux.u_mux u_occ_mon.u_clock_mux.u_mux u_ring_clock_mux.u_mux}]

source $constraint_directory/environment.sdc

# PORTS
# Every domain runs on scan_clk, so every port is timed against it.
source /opt/signoff/sdc.tcl
set dsp_port_clock scan_clk
set mon_port_clock scan_clk
set ring_port_clock scan_clk
source $constraint_directory/ports.sdc

# CROSSINGS
# Only the OCC counters still run on their raw fast clocks here.
source $constraint_directory/crossings.sdc
