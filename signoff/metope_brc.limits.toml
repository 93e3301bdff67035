kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["band*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["acq_*"]
modes = ["func"]
output_ns = [0.0, 1.78]

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "output_rate_gsps"
value = "bench_samples_per_cycle / period_clk_s_ns"
min = 4.499

[[goal]]
figure = "bench_max_latency_trig_cycles"
max = 20

[[goal]]
figure = "bench_max_latency_acq_cycles"
max = 24

# Outline that the lanes' 58% and the top's 52% utilization give for the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 38826
