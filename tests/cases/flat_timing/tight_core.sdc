# ============================================================================
# tight_core.sdc : core clock over-tightened for the flat timing self-test
# ============================================================================

# Half of the core period as setup uncertainty leaves no core_pll path with
# positive slack, so drive mode must fail setup.
set_clock_uncertainty -setup 555 [get_clocks core_pll]
