kind = "block"
kit = "asap7"
cells = 112000                 # planned size at POINTS = 2, corrected to the first whole synthesis (111,826 cells)

# CLOCKS
[[timing.clock]]
name = "dsp_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mon_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# SAMPLES IN, WEST
[[timing.port]]
name = ["samp_valid", "samp_data"]
modes = ["func"]
input_ns = [0.0, 0.45]

# DAC, EAST
[[timing.port]]
name = ["dac_valid", "dac_data"]
modes = ["func"]
output_ns = [0.0, 0.55]

# MONITOR CAPTURE, NORTH
[[timing.port]]
name = ["cap_valid", "cap_data"]
modes = ["func"]
input_ns = [0.0, 0.60]

# REGISTER RING, NORTH
[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["func"]
output_ns = [0.0, 4.0]

# RECEIVE PASS-THROUGH, NORTH TO SOUTH
[[timing.port]]
name = ["rx_in"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["rx_out"]
modes = ["func"]
output_ns = [0.0, 0.50]

# EVERY PORT
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeram7_128x64 = 2.0, fakeregfile_32x46 = 1.0 }

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.5

# OUTLINE AT RTL FREEZE
# Die 174.204 x 225.180 um, core 169.884 x 220.860 um, 52% starting utilization, 1:1.30.
[[goal]]
figure = "die_area_um2"
max = 39228
