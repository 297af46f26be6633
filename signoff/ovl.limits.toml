kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR drop at 1.06 GHz. Sign-off adds this figure to the power that
# each macro's Liberty already gives (1.345 pJ per clock edge, 129 uW leakage, about
# 3.0 mW at 1.06 GHz), so 0.5 mW brings each 256x128 macro to the specification's
# 3.5 mW. The cursor buffer's Liberty alone gives about 3.0 mW, above its 1 mW.
[power]
mode = "hi"
macro_mw.fakeram_256x128 = 0.5

[[timing.clock]]
name = "clk_pix"
modes = ["hi"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_pix"
modes = ["lo"]
period_ns = 1.683
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_hi"
modes = ["hi", "lo", "shift"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_vid"
modes = ["hi", "lo", "shift"]
period_ns = 1.683
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_ring"
modes = ["hi", "lo", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "in_*"
modes = ["hi", "lo"]
input_pct = [0, 40]

[[timing.port]]
name = "cur_*"
modes = ["hi", "lo"]
input_pct = [0, 40]

[[timing.port]]
name = "out_*"
modes = ["hi", "lo"]
output_pct = [0, 45]

[[timing.port]]
name = "ring_*"
modes = ["hi", "lo"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_hi_mpixels_per_s"
min = 1060

[[goal]]
figure = "bench_lo_mpixels_per_s"
min = 594

# Pipeline latency, west input register to east output register, equal in both modes
[[goal]]
figure = "bench_hi_latency_clocks"
max = 36

[[goal]]
figure = "bench_lo_latency_clocks"
max = 36

[[goal]]
figure = "latency_mode_difference"
value = "bench_hi_latency_clocks - bench_lo_latency_clocks"
min = 0
max = 0

# Outline fixed at RTL freeze: 337.5 x 135.0 um, 2.5:1, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 45562
max = 45563
