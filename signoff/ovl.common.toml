# ============================================================================
# ovl.common.toml  Macros, scan and crossings of both grades
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR write data into the array, and the 64x256 macro has none,
# so both run on the project's own models.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Glitch-free mux
[[crossing]]
scheme   = "synchroniser"
from     = ["clk_sel"]
gated_by = ["u_clock_mux.u_hi_enable", "u_clock_mux.u_lo_enable"]
reason   = "outside pin, taken by the first falling-edge flop of each side of the glitch-free mux together with the other side's enable"

[[crossing]]
scheme = "reset"
from   = ["clk_sel"]
to     = ["u_clock_mux.u_hi_sync", "u_clock_mux.u_hi_enable", "u_clock_mux.u_lo_sync", "u_clock_mux.u_lo_enable"]
reason = "clk_sel picks the side of the glitch-free mux that the pixel reset clears, holds still while rst_pix_n is low, and each side restarts through its own two flops"

[[crossing]]
scheme = "other"
from   = ["u_clock_mux.u_hi_enable", "u_clock_mux.u_lo_enable"]
to     = ["u_clock_mux.u_pix_root"]
reason = "each enable gates its own source clock at the mux's final cell and changes only on that clock's falling edge, while the other side's enable is low"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.u_hi_enable", "u_clock_mux.u_lo_enable"]
gated_by = ["clk_sel"]
reason   = "each side's enable is taken by the other side's two falling-edge flops, which clk_sel gates as the mux's select"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_pix_n", "rst_ring_n"]
modes  = ["hi", "lo"]
reason = "each reset pin is taken by a two-flop reset synchronizer in its own domain, and rst_pix_n also clears the deselected side of the glitch-free mux"

[[crossing]]
scheme = "synchroniser"
from   = ["u_curve_write.link_idle", "u_curve_write.u_pixel_link_reset.u_sync.data_out"]
reason = "the ring reset enters the pixel half of the curve FIFO through a reset synchronizer, and the pixel half's reset returns through a two-flop synchronizer"

# Curve FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_curve_write.write_gray_low", "u_curve_write.write_pointer", "u_curve_write.read_gray_low", "u_curve_write.read_pointer"]
reason = "Gray-coded FIFO pointers, one bit changing at a time; the top Gray bit is the binary pointer's top bit"

[[crossing]]
scheme = "qualified"
from   = ["u_curve_write.memory"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

# Frame-start copy
[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.copy_request", "u_ring_node.frozen"]
reason = "four-phase handshake, request and acknowledge each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_side_*", "u_ring_node.knee_position_store", "u_ring_node.copy_pointer"]
reason = "ring-side copies and the recorded write pointer stand still while the ring side acknowledges, and are loaded only after the synchronized acknowledge"

# Status
[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_reset_sync.u_sync.data_out", "u_settings.first_copy_done"]
reason = "pixel-side status bits read by the ring node through two-flop synchronizers"

# ----------------------------------------------------------------------------
# Port budgets set by the project
# ----------------------------------------------------------------------------

# Scan chain ends, against the tree of their chain
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 40]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 45]

# Functional ports while the chains shift, against clk_scan
[[timing.port]]
name       = "in_*"
modes      = ["shift"]
input_pct  = [0, 40]

[[timing.port]]
name       = "cur_*"
modes      = ["shift"]
input_pct  = [0, 40]

[[timing.port]]
name       = "out_*"
modes      = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name       = "ring_*"
modes      = ["shift"]
input_ns   = [0.0, 2.5]
output_ns  = [0.0, 2.5]

# Drivers and loads of every port
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10
