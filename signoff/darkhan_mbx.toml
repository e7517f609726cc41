# ============================================================================
# darkhan_mbx.toml : sign-off of the top level
# ============================================================================

include = ["signoff/darkhan_mbx.limits.toml", "signoff/darkhan_mbx_bumps.toml", "signoff/darkhan_mbx_common.toml"]
design  = "design.json"

# The timing audit of one mode and corner took 50 minutes in r19 and was
# stopped at 60 in r20 with three quarters done, so every tool's time-out is
# four times the default.
patience = 4

# Power is read over the throughput window of the workload's blended part,
# which that part runs alone; its cases of one mix each follow the window.
power.workload = "test=workload +part=blended"
power.from_ns  = "window_start_ns"
power.to_ns    = "window_end_ns"

[files]
synth = "build/darkhan_mbx/1_synth.v"
def   = "build/darkhan_mbx/final.def"
gds   = "build/darkhan_mbx/final.gds"
