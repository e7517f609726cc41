# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

.PHONY: ci ci-function ci-function-top ci-function-port ci-port-flow ci-floorplan ci-early

CI_OUT := $(BUILD)/ci

ci: tools-present ci-function ci-port-flow ci-floorplan ci-early ci-checks

# ----------------------------------------------------------------------------
# Lock, design files, bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------
# Mutants are drawn over every module of the top, the partition's units
# among them, so the partition's own run leaves them out.
CI_MUTANT_THREADS ?= 8

# The two levels run side by side with the partition's flow (make -j), since
# the top's mutants set the time of the whole run.
ci-function: ci-function-top ci-function-port

ci-function-top:
	signoff run signoff/darkhan_mbx.toml --only lock,design,bench,coverage,mutants -j $(CI_MUTANT_THREADS) --out $(CI_OUT)/darkhan_mbx

ci-function-port:
	signoff run signoff/mbx_port.toml --only lock,design,bench,coverage -j $(THREADS) --out $(CI_OUT)/mbx_port

# ----------------------------------------------------------------------------
# Partition through placement, and its equivalence with the RTL
# ----------------------------------------------------------------------------
ci-port-flow: place-mbx_port equiv-mbx_port

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The check runs on the placed partition, then on a case with a stream pin on
# the wrong edge, which it must reject.
ci-floorplan: floorplan-check-mbx_port
	mkdir -p $(CI_OUT)
	! python3 flow/checks/floorplan_check.py --level mbx_port \
	    --def tests/cases/floorplan_check/bad_pin_side.def \
	    --floorplan tests/cases/floorplan_check/bad_pin_side.def > $(CI_OUT)/floorplan_bad.txt
	grep -q 'pin rx_tdata\[0\] is on the bottom edge' $(CI_OUT)/floorplan_bad.txt

# ----------------------------------------------------------------------------
# Constraints and taps of each level before routing
# ----------------------------------------------------------------------------
ci-early: $(BUILD)/mbx_port/5_place.odb views-mbx_port $(BUILD)/darkhan_mbx/1_synth.v
	signoff run signoff/mbx_port.toml --early $(BUILD)/mbx_port/5_place.def -j $(THREADS) --out $(CI_OUT)/mbx_port.early
	signoff run signoff/darkhan_mbx.toml --early $(BUILD)/darkhan_mbx/1_synth.v -j $(THREADS) --out $(CI_OUT)/darkhan_mbx.early

# ----------------------------------------------------------------------------
# Own sign-off checks on their bad cases
# ----------------------------------------------------------------------------
# Each must fail on its bad case. The flat timing self-test needs the routed
# top and runs with make signoff instead.
CI_SELFTESTS := $(filter-out flat_timing-selftest,$(CHECK_SELFTESTS))

ci-checks: $(BUILD)/mbx_port/final.odb
	$(MAKE) --no-print-directory $(CI_SELFTESTS)
