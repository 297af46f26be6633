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
gated_by = ["clk_sel"]
reason   = "outside pin, taken only by the lo side's two-flop select synchronizer, which the pin also holds at its own value while rst_pix_n is low"

[[crossing]]
scheme = "other"
from   = ["u_clock_mux.u_hi_enable", "u_clock_mux.u_lo_enable"]
to     = ["u_clock_mux.u_pix_root"]
reason = "each enable gates its own source clock at the mux's final cell, changes on that clock's falling edge from a value taken half a period earlier on its rising edge, and switches on only with the other enable seen off by its synchronizer. The reset delay's clear acts only on an enable whose clock is stopped"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.u_request", "u_clock_mux.u_grant", "u_clock_mux.u_hi_enable", "u_clock_mux.u_lo_enable"]
gated_by = ["clk_sel", "u_clock_mux.u_hi_delay_3", "u_clock_mux.u_lo_delay_3"]
reason   = "the four-phase request and grant and each side's enable, each taken by two falling-edge flops of the other side. While rst_pix_n is low, clk_sel holds the hi side's copy of the request, and the named side's copy of the other enable reads on until four of its own falling edges have passed"

[[crossing]]
scheme = "other"
from   = ["clk_sel", "rst_pix_n"]
to     = ["u_clock_mux.u_select_capture", "u_clock_mux.u_select_synced", "u_clock_mux.u_request", "u_clock_mux.u_request_capture", "u_clock_mux.u_request_synced", "u_clock_mux.u_hi_enable_capture", "u_clock_mux.u_hi_enable_synced", "u_clock_mux.u_lo_enable_capture", "u_clock_mux.u_lo_enable_synced"]
reason = "while rst_pix_n is low, clk_sel, which must not change then, holds the select and request flops at the values that they take once the named side drives clk_pix, so the other side switches its enable off within two and a half periods of its clock. No enable is held by this"

[[crossing]]
scheme = "other"
from   = ["u_clock_mux.u_hi_delay_6", "u_clock_mux.u_lo_delay_6"]
to     = ["u_clock_mux.u_hi_enable_ahead", "u_clock_mux.u_hi_enable", "u_clock_mux.u_grant", "u_clock_mux.u_lo_enable_ahead", "u_clock_mux.u_lo_enable"]
reason = "seven falling edges of the named source after rst_pix_n fell, the other side's enable is cleared and, towards clk_vid, the grant is set. A running source has switched its side off by then, so this acts only on a side whose clock is stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_pix_n"]
to     = ["u_clock_mux.u_hi_delay_*", "u_clock_mux.u_lo_delay_*"]
reason = "each side's reset delay is cleared while rst_pix_n is high and counts seven of its falling edges after the pin falls"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_pix_n", "rst_ring_n"]
modes  = ["hi", "lo"]
reason = "each reset pin is taken by a two-flop reset synchronizer in its own domain, and rst_pix_n also holds the glitch-free mux towards the side that clk_sel names"

[[crossing]]
scheme = "synchroniser"
from   = ["u_curve_write.link_idle", "u_curve_write.u_pixel_link_reset.u_sync.data_out"]
reason = "the ring reset enters the pixel half of the curve FIFO through a reset synchronizer, and the pixel half's reset returns through a two-flop synchronizer"

# Curve FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_curve_write.write_gray_low", "u_curve_write.write_pointer", "u_curve_write.read_gray_low", "u_curve_write.read_pointer"]
reason = "Gray-coded FIFO pointers, one bit changing at a time outside the link reset, and the top Gray bit is the binary pointer's top bit. Each pointer is cleared only while the half that reads it is held in link reset, and it has crossed before that half leaves reset"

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
reason = "ring-side copies and the recorded write pointer stand still while the ring side acknowledges, and are loaded only while the synchronized acknowledge is set. A ring reset changes the copies two ring clocks after it drops the acknowledge"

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
