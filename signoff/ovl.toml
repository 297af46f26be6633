# ============================================================================
# ovl.toml  Sign-off configuration of the ovl block
# ============================================================================

include = ["signoff/ovl.limits.toml", "signoff/ovl.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/ovl/1_synth.v"
def   = "build/flow/ovl/6_final.def"
gds   = "build/flow/ovl/6_final.gds"
