# ============================================================================
# signoff.mk : whole sign-off of both levels and the own checks
# ============================================================================

.PHONY: signoff signoff-layouts signoff-own signoff-checks check-selftests

SIGNOFF_OUT := $(BUILD)/signoff

# Cores of each sign-off run, and flags for it (--record writes the run's
# figures to runs/signoff.csv).
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=

# The bumps follow the top's grid, so they are written again from the
# layout that sign-off reads.
signoff-layouts: $(PORT)/final.gds $(PORT)/routed.png views-mbx_port \
                 $(TOP)/final.gds $(TOP)/routed.png bumps-darkhan_mbx

# The partition runs first, since the top's level check reads its verdict,
# and the top follows, one sign-off run at a time. The own
# checks read only the layouts, so they run beside the sign-off runs. Every
# level and every own check runs even when one fails, so that one pass gives
# all misses. An own check that misses or cannot measure writes its row in
# signoff/pending and fails the target.
signoff: signoff-layouts
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory signoff-own > $(SIGNOFF_OUT)/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	for level in mbx_port darkhan_mbx; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	        > $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
	    tail -1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	wait $$own || status=1; \
	cat $(SIGNOFF_OUT)/own_checks.log; \
	exit $$status

signoff-own: signoff-layouts
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@test -n "$(strip $(SIGNOFF_CHECKS))" || { echo "no own sign-off checks are defined"; exit 2; }
	@mkdir -p $(BUILD)/checks; status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(BUILD)/checks/$$check.log 2>&1; \
	    result=$$?; \
	    printf '%-20s %s\n' $$check "$$(test $$result -eq 0 && echo pass || echo "missed or not measured, see signoff/pending")"; \
	    test $$result -eq 0 || status=1; \
	done; \
	exit $$status

check-selftests: $(CHECK_SELFTESTS)
