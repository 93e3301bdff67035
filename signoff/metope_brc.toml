include = "signoff/metope_brc.limits.toml"
design = "design.json"

# A variant of the top flow is judged with -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/metope_brc/results/asap7/metope_brc/$variant/1_2_yosys.v"
odb = "build/metope_brc/results/asap7/metope_brc/$variant/6_final.odb"
gds = "build/metope_brc/results/asap7/metope_brc/$variant/6_final.gds"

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

# rst_n pulses swept across coefficient writes
[[extra_bench]]
top = "brc_reset_tb"
files = [
  "rtl/brc_acq_pack.v",
  "rtl/brc_apb_slave.v",
  "rtl/brc_bridge_q.v",
  "rtl/brc_capture_ram.v",
  "rtl/brc_clock_gate.v",
  "rtl/brc_clock_gen.v",
  "rtl/brc_clock_mux.v",
  "rtl/brc_coef_ram.v",
  "rtl/brc_csr.v",
  "rtl/brc_frame_ctrl.v",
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
  "rtl/brc_reset_gen.v",
  "rtl/brc_sum.v",
  "rtl/brc_sync.v",
  "rtl/brc_trig_pack.v",
  "rtl/metope_brc.v",
  "tb/brc_reset_tb.sv",
]
plusargs = ["+test=store_reset", "+test=staging_reset"]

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

# APB BRIDGE CROSSINGS
# The only asynchronous crossings are between pclk and the sample side.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_bridge_q.acknowledge", "u_reset_gen.sample_ready"]
reason = "four-phase request and acknowledge, and the sample side's ready level, each through a two-stage brc_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_bridge_q.u_sync_presetn.stage1"]
reason = "presetn clears the clk_q half of the bridge through a brc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_write", "u_apb_slave.hold_wdata", "u_apb_slave.hold_addr"]
to = ["u_bridge_q.access_write", "u_bridge_q.access_wdata", "u_bridge_q.access_addr"]
reason = "held from the request's rise until the acknowledge falls; taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_q.response_error", "u_bridge_q.response_rdata"]
to = ["u_apb_slave.pslverr", "u_apb_slave.prdata"]
reason = "held while the acknowledge is high; taken on the synchronized acknowledge"

# The byte address's two low bits are not decoded, because every access is a
# word.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "accesses are 32 bits wide and word aligned (interface, APB)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top's chains stitched after global placement; the RTL declares the scan ports with the top's own outputs tied low"
