kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5 }

[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02666]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.10666]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline that 58% utilization gives for the frozen RTL at TAPS 5
[[goal]]
figure = "die_area_um2"
max = 8776
