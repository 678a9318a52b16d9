# DSP_CLK AND MON_CLK
# Paths between unrelated clocks end in synchronizers or in held fields that a synchronized event
# qualifies. Each is bounded by the shorter period of its pair with clock latency ignored, so a
# held field settles before its event crosses and a toggle keeps its order against the reset
# flag beside it. Hold is not checked on them because the receiving register samples them
# asynchronously.

# capture request, marker, held fields and the dsp_clk reset level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks mon_clk]
# capture request, marker, held fields and the dsp_clk reset level
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks mon_clk]
# capture done, its sequence bit and the mon_clk reset level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mon_clk] -to [get_clocks dsp_clk]
# capture done, its sequence bit and the mon_clk reset level
set_false_path -hold -from [get_clocks mon_clk] -to [get_clocks dsp_clk]

# DSP_CLK AND RING_CLK
# register responses, their held fields and the ready level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
# register responses, their held fields and the ready level
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
# register requests and their held word
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
# register requests and their held word
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk]

# SCAN_CLK AND THE FAST CLOCKS
# The OCC pulse counts are loaded in shift and held in capture. In capture the ring domain also
# runs on scan_clk, so its crossings with dsp_clk take this pair.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dsp_clk]
# pulse counts and, in capture, register requests
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dsp_clk]
# register responses while the ring domain runs on scan_clk in capture
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks scan_clk]
# register responses while the ring domain runs on scan_clk in capture
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks scan_clk]
# mon_clk OCC pulse count
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks mon_clk]
# mon_clk OCC pulse count
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks mon_clk]

# RESET PINS
# Each reset pin is asynchronous and reaches only the first stage of its domain's reset
# synchronizer, bounded by one period of that domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports dsp_rst_n]
# asynchronous dsp_clk reset pin
set_false_path -hold -from [get_ports dsp_rst_n]
# asynchronous mon_clk reset pin
set_max_delay 1250 -ignore_clock_latency -from [get_ports mon_rst_n]
# asynchronous mon_clk reset pin
set_false_path -hold -from [get_ports mon_rst_n]
# asynchronous ring_clk reset pin
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# asynchronous ring_clk reset pin
set_false_path -hold -from [get_ports ring_rst_n]

# SLICE STRAP
# slice_id is tied on the die and never changes after power-up, so one ring period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {slice_id*}]
# the strap never changes
set_false_path -hold -from [get_ports {slice_id*}]
