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
# Release 1.0's final database is the start. The excepted cells are the gates of the replaced cones
# of response_data and response_error, which the functional stage swept once they drove nothing
# (the removed lines of build/dac_clips/functional_cells.txt, the same in runs D1 and D2).
# place13367, the first, is a start cell that the timing ECO sized up from BUFx3 to BUFx6f and
# legalisation moved by one row, in run D2 as in D1.
# The check leaves fill out of the placement comparison, so fill, which the stage removed first and
# the route put back, needs no entry.
[frozen]
start = "build/iqpc_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "gates of the replaced fan-in cones of the changed registers, swept once they drove nothing, and one cell that the timing ECO's func session sized up and legalisation then moved"
except = [
  "place13367",
  "_129807_", "_129821_", "_129826_", "_129829_", "_129830_", "_129831_", "_129833_", "_129837_",
  "_129841_", "_129843_", "_129845_", "_129846_", "_129847_", "_129848_", "_129851_", "_129855_",
  "_129856_", "_129857_", "_129858_", "_129859_", "_129860_", "_129861_", "_129862_", "_129863_",
  "_129864_", "_129865_", "_129866_", "_129867_", "_129868_", "_129869_", "_129870_", "_129871_",
  "_129872_", "_129873_", "_129874_", "_129875_", "_129876_", "_129877_", "_129878_", "_129879_",
  "_129880_", "_129881_", "_129883_", "_129884_", "_129885_", "_129886_", "_129887_", "_129888_",
  "_129889_", "_129890_", "_129891_", "_129893_", "_129894_", "_129895_", "_129896_", "_129897_",
  "_129898_", "_129899_", "_129900_", "_129901_", "_129902_", "_129904_", "_129905_", "_129906_",
  "_129907_", "_129908_", "_129909_", "_129910_", "_129911_", "_129912_", "_129913_", "_129914_",
  "_129915_", "_129916_", "_129918_", "_129919_", "_129920_", "_129921_", "_129922_", "_129923_",
  "_129924_", "_129925_", "_129926_", "_129927_", "_129928_", "_129929_", "_129930_", "_129931_",
  "_129932_", "_129933_", "_129934_", "_129935_", "_129936_", "_129938_", "_129939_", "_129940_",
  "_129941_", "_129942_", "_129943_", "_129944_", "_129945_", "_129946_", "_129947_", "_129948_",
  "_129949_", "_129950_", "_129951_", "_129952_", "_129953_", "_129954_", "_129955_", "_129956_",
  "_129957_", "_129958_", "_129959_", "_129960_", "_129961_", "_129962_", "_129963_", "_129964_",
  "_129965_", "_129966_", "_129967_", "_129968_", "_129969_", "_129970_", "_129971_", "_129972_",
  "_129973_", "_129974_", "_129975_", "_129976_", "_129977_", "_129978_", "_129979_", "_129980_",
  "_129981_", "_129982_", "_129983_", "_129984_", "_129986_", "_129987_", "_129988_", "_129989_",
  "_129990_", "_129991_", "_129992_", "_129993_", "_129995_", "_129996_", "_129997_", "_129998_",
  "_129999_", "_130000_", "_130001_", "_130002_", "_130003_", "_130004_", "_130005_", "_130006_",
  "_130007_", "_130008_", "_130009_", "_130010_", "_130011_", "_130012_", "_130013_", "_130014_",
  "_130015_", "_130016_", "_130017_", "_130018_", "_130019_", "_130020_", "_130021_", "_130022_",
  "_130023_", "_130024_", "_130025_", "_130026_", "_130027_", "_130028_", "_130029_", "_130030_",
  "_130031_", "_130032_", "_130033_", "_130034_", "_130035_", "_130036_", "_130037_", "_130038_",
  "_130039_", "_130041_", "_130042_", "_130043_", "_130044_", "_130045_", "_130046_", "_130047_",
  "_130048_", "_130049_", "_130050_", "_130051_", "_130052_", "_130053_", "_130054_", "_130055_",
  "_130056_", "_130057_", "_130058_", "_130059_", "_130060_", "_130061_", "_130062_", "_130063_",
  "_130064_", "_130065_", "_130067_", "_130068_", "_130069_", "_130070_", "_130071_", "_130073_",
  "_130074_", "_130075_", "_130076_", "_130077_", "_130078_", "_130079_", "_130080_", "_130081_",
  "_130082_", "_130083_", "_130084_", "_130085_", "_130086_", "_130087_", "_130088_", "_130089_",
  "_130091_", "_130092_", "_130093_", "_130094_", "_130095_", "_130097_", "_130098_", "_130099_",
  "_130101_", "_130102_", "_130103_", "_130104_", "_130105_", "_130106_", "_130108_", "_130109_",
  "_130110_", "_130112_", "_130113_", "_130114_", "_130115_", "_130116_", "_130117_", "_130118_",
  "_130119_", "_130120_", "_130121_", "_130122_", "_130123_", "_130124_", "_130125_", "_130126_",
  "_130127_", "_130128_", "_130129_", "_192655_", "_192656_", "_192657_", "_192658_", "_192659_",
  "_192662_", "_192663_", "_192664_", "_192665_", "_192666_", "_192667_", "_192668_", "_192669_",
  "_192670_", "_192671_", "_192672_", "_192673_", "_192682_", "place10172", "place10325",
  "place10326", "place10870", "place13694", "place15411", "place9772", "place9773", "place9774",
  "place9775", "place9776", "place9777", "place9778", "place9779", "place9780", "place9781",
  "place9782", "place9783", "place9784"
]

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 600

# Run D1's functional stage alone rerouted 1,595 nets by this count: the 1,072 nets that it changed
# and 523 standing neighbours that the detailed router ripped up and routed again to clear its
# markers. The timing ECO after it reroutes its own nets and their neighbours, so the bound is
# 2,000 rather than 1,500.
[[goal]]
figure = "nets_rerouted"
max = 2000
