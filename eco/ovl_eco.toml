# ============================================================================
# ovl_eco.toml  Sign-off configuration of the ECO 1 layout
# ============================================================================

include = ["signoff/ovl.limits.toml", "signoff/ovl.common.toml"]
design  = "eco/design.json"

# The patched RTL synthesized again, and the ECO layout
[files]
synth = "build/eco/synth/1_synth.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Every cell, fill included, stays where the base put it, and so do the
# wires and vias of the layers listed. The change opens M1 to M7 and V1 to V6.
[frozen]
start  = "build/flow/ovl/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that the ECO script lists as touched in touched_nets.txt
[[goal]]
figure = "nets_rerouted"
min    = 92
max    = 92
