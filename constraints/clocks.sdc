# CLOCKS
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name mon_clk -period 1250 [get_ports mon_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 10 [get_clocks dsp_clk]
set_clock_uncertainty -setup 35 [get_clocks mon_clk]
set_clock_uncertainty -hold 10 [get_clocks mon_clk]
set_clock_uncertainty -setup 300 [get_clocks {ring_clk scan_clk}]
set_clock_uncertainty -hold 10 [get_clocks {ring_clk scan_clk}]

# PROPAGATION
# Every clock reaches its registers through the OCC gates and clock multiplexers, so latency is
# taken from the tree once it exists and is ideal before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_128x64}]
