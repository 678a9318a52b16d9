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
