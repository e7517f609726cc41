# ============================================================================
# checks_sim.mk : simulator commands of the simulation checks
# ============================================================================
# The checks in mk/checks_sim.mk call these macros and name no tool.

CHECK_SIM_THREADS ?= 4
CHECK_SIM_TIMEOUT ?= 900

# One compile-and-run of a harness in the four-state simulator. Netlists run
# from X with the kit's cell models and no specify blocks.
# $(call check_simulate,argument file,harness top,log,cache folder,seed)
check_simulate = timeout $(CHECK_SIM_TIMEOUT) $(SIMULATOR_TOOL) sim -f $(1) --top $(2) \
    --seed $(5) -nospecify --threads $(CHECK_SIM_THREADS) --cache $(4) > $(3) 2>&1

# Log line of a failed assertion, as the simulator words it
CHECK_SIM_ASSERTION := assertion failed
