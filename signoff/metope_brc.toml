include = "signoff/metope_brc.limits.toml"
design = "design.json"

[files]
synth = "build/metope_brc/results/asap7/metope_brc/base/1_2_yosys.v"
odb = "build/metope_brc/results/asap7/metope_brc/base/6_final.odb"
gds = "build/metope_brc/results/asap7/metope_brc/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
