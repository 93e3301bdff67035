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

# The lane flow's routed abstract, GDS and one timing view for each corner.
[[macro]]
name = "brc_lane"
lef = "build/brc_lane/results/asap7/brc_lane/base/brc_lane.lef"
gds = "build/brc_lane/results/asap7/brc_lane/base/6_final.gds"
lib = { slow = "build/brc_lane/results/asap7/brc_lane/base/brc_lane_slow.lib", typical = "build/brc_lane/results/asap7/brc_lane/base/brc_lane_typical.lib", fast = "build/brc_lane/results/asap7/brc_lane/base/brc_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/metope_brc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/metope_brc_shift.sdc"]

# Scan ports carry no data in func but stay timed; every port is timed in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
