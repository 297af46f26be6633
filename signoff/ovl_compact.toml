# ============================================================================
# ovl_compact.toml  Sign-off of the compact outline at the 1.06 GHz grade
# ============================================================================

include = ["signoff/ovl_compact.limits.toml", "signoff/ovl.common.toml"]
design  = "design.json"

# One compact layout serves both grades.
[files]
synth = "build/flow/ovl/1_synth.v"
def   = "build/flow/ovl_compact/6_final.def"
gds   = "build/flow/ovl_compact/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "hi"
sdc  = ["constraints/ovl_hi.sdc"]
vars = { HI_PERIOD_PS = "943" }

[[mode]]
name = "lo"
sdc  = ["constraints/ovl_lo.sdc"]
vars = { HI_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc  = ["constraints/ovl_shift.sdc"]
vars = { HI_PERIOD_PS = "943" }
