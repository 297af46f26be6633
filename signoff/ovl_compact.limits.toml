kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power over the sustained-streaming part of the hi workload run: frames two and
# three of the stream case with the frame-start copy between them, pipeline full.
# The locked testbench and cases fix these times while the block's cycle
# behaviour is unchanged.
#
# Macro power for IR drop at 1.06 GHz. Sign-off adds this figure to the power that
# each macro's Liberty already gives (1.345 pJ per clock edge, 129 uW leakage, about
# 3.0 mW at 1.06 GHz when clocked every cycle), so 0.5 mW brings each 256x128 macro
# to the specification's 3.5 mW. The cursor buffer gets its 1 mW less its leakage,
# so that it counts at least the specification's 1 mW however rarely it is clocked.
[power]
mode = "hi"
from_ns = 16030
to_ns = 19010
macro_mw.fakeram_256x128 = 0.5
macro_mw.fakeram7_64x256 = 0.87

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

# Compact outline: 305.1 x 122.04 um, 2.5:1, the smallest such rectangle on the
# row and site grid whose placement area takes release 2.1's routed cells at 65% or less
[[goal]]
figure = "die_area_um2"
min = 37234
max = 37235

# Power recovery, release 1.1: logic power over the streaming window (32.1 mW on
# release 1.0) and total power (66.6 mW on release 1.0, 67.5 mW with the cursor
# buffer's macro power above)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.0

[[goal]]
figure = "power_mw"
max = 62.0
