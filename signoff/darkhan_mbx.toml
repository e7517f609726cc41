# ============================================================================
# darkhan_mbx.toml : sign-off of the top level
# ============================================================================

include = ["signoff/darkhan_mbx.limits.toml", "signoff/darkhan_mbx_bumps.toml", "signoff/darkhan_mbx_common.toml"]
design  = "design.json"

# The timing audit of one mode and corner took 50 minutes in r19 and was
# stopped at 60 in r20 with three quarters done, so every tool's time-out is
# four times the default.
patience = 4

[files]
synth = "build/darkhan_mbx/1_synth.v"
def   = "build/darkhan_mbx/final.def"
gds   = "build/darkhan_mbx/final.gds"
