include = "signoff/brc_lane.limits.toml"
design = "designs/brc_lane.json"

# clk_h and clk_q come from dividers on clk_s in the top, at a fixed phase.
related_clocks = [["clk_s", "clk_h", "clk_q"]]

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

[[mode]]
name = "func"
sdc = ["constraints/brc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_lane_shift.sdc"]

# Lane port budgets, derived from the top's in the implementation notes
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_*", "ctl_frame", "ctl_switch", "ctl_set*", "ctl_capture"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["cfg_*", "ctl_capture_busy", "ctl_ovr"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["prod_*"]
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The lane driven at its own ports
[[extra_bench]]
top = "brc_lane_tb"
files = [
  "rtl/brc_lane.v",
  "rtl/brc_lane_branch.v",
  "rtl/brc_lane_capture.v",
  "rtl/brc_lane_coef.v",
  "rtl/brc_lane_config.v",
  "rtl/brc_lane_csa_tree.v",
  "rtl/brc_lane_horner.v",
  "rtl/brc_lane_input.v",
  "rtl/brc_lane_pack.v",
  "rtl/brc_lane_partial.v",
  "rtl/brc_lane_phase.v",
  "rtl/brc_lane_weight.v",
  "rtl/brc_coef_ram.v",
  "rtl/brc_capture_ram.v",
  "rtl/brc_clock_gate.v",
  "tb/brc_lane_tb.sv",
]
plusargs = ["+test=config", "+test=products", "+test=capture"]

# A staging write presented only in reset
[[extra_bench]]
top = "brc_lane_reset_tb"
files = [
  "rtl/brc_lane.v",
  "rtl/brc_lane_branch.v",
  "rtl/brc_lane_capture.v",
  "rtl/brc_lane_coef.v",
  "rtl/brc_lane_config.v",
  "rtl/brc_lane_csa_tree.v",
  "rtl/brc_lane_horner.v",
  "rtl/brc_lane_input.v",
  "rtl/brc_lane_pack.v",
  "rtl/brc_lane_partial.v",
  "rtl/brc_lane_phase.v",
  "rtl/brc_lane_weight.v",
  "rtl/brc_coef_ram.v",
  "rtl/brc_capture_ram.v",
  "rtl/brc_clock_gate.v",
  "tb/brc_lane_reset_tb.sv",
]
plusargs = ["+test=staging_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement; the RTL declares the scan ports with outputs tied low"
