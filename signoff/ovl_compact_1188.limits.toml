kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The 1.188 GHz grade: 4K at 120 Hz with CTA-861 timing (4,400 x 2,250 at
# 120 Hz), 1,188 Mpixel/s. clk_hi runs at 0.841 ns (1,189 MHz); lo and shift
# are those of the mission's limits.
#
# Power over the sustained-streaming part of the hi workload run at 0.841 ns
# with clk_ring at 5.0 ns: frames two and three of the stream case with the
# frame-start copy between them, pipeline full. The markers of revision 2 at
# its latency of 32 clocks fall at 16,011.4 and 18,674.8 ns.
#
# Macro power for IR drop, scaled from the specification's figures at 1.06 GHz
# by 0.943 / 0.841: 3.92 mW for each 256x128 macro, of which its Liberty gives
# 3.33 mW when clocked every cycle at 1,189 MHz, and 1.12 mW for the cursor
# buffer, given as its 1.12 mW less its 129 uW of leakage.
[power]
mode = "hi"
from_ns = 16014
to_ns = 18672
macro_mw.fakeram_256x128 = 0.60
macro_mw.fakeram7_64x256 = 0.99

[[timing.clock]]
name = "clk_pix"
modes = ["hi"]
period_ns = 0.841
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_pix"
modes = ["lo"]
period_ns = 1.683
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_hi"
modes = ["hi", "lo", "shift"]
period_ns = 0.841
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
min = 1188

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

# Release 1.1's energy per pixel: 28.0 mW of logic power and 62.0 mW in all at
# 1.06 GHz, scaled by 0.943 / 0.841
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 31.4

[[goal]]
figure = "power_mw"
max = 69.5
