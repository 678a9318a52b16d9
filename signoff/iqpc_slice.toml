include = ["signoff/iqpc_slice.limits.toml", "signoff/constraints.toml"]
design = "design.json"

# The flat level holds about 137,000 cells after synthesis, so every tool gets more time.
patience = 3

[files]
synth = "build/iqpc_slice/synth.v"
odb = "build/iqpc_slice/final.odb"
gds = "build/iqpc_slice/final.gds"

# MACROS
# The kit's fakeram views ship no model with their pins, so each has its own.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[routing]
top_supply_layer = "M7"

# RELEASE 2.0
# Power on the sustained workload at TT, lowered from release 1.1's 154.2 mW.
[[goal]]
figure = "power_mw"
max = 143

# Reset of each domain alone with its clock gates closed, and the first capture after a mon_clk reset
[[extra_bench]]
top = "iqpc_slice_gates_tb"
files = ["tb/iqpc_slice_gates_tb.sv"]
plusargs = ["+test=dsp_reset", "+test=mon_reset", "+test=ring_reset", "+test=mon_capture", "+test=power_up"]
