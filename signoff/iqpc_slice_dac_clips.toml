include = ["signoff/iqpc_slice.limits.toml", "signoff/constraints.toml"]
design = "eco/dac_clips/design.json"

# Release 1.1 is the DAC clip counter added by a functional ECO on release 1.0's final database.
patience = 3

[files]
synth = "build/dac_clips/synth.v"
odb = "build/dac_clips/final.odb"
gds = "build/dac_clips/final.gds"

# MACROS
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

# FROZEN
# Release 1.0's final database is the start. Its fill came out before the new cells were placed and
# went back in after the route, and the gates of the replaced cones were swept once they drove
# nothing.
[frozen]
start = "build/iqpc_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fill removed before the ECO's placement and placed again after its route"

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1500
