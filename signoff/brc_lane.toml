include = "signoff/brc_lane.limits.toml"
design = "designs/brc_lane.json"

[files]
synth = "build/brc_lane/results/asap7/brc_lane/base/1_2_yosys.v"
odb = "build/brc_lane/results/asap7/brc_lane/base/6_final.odb"
gds = "build/brc_lane/results/asap7/brc_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
