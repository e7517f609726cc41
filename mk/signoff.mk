# ============================================================================
# signoff.mk : whole sign-off of both levels
# ============================================================================

.PHONY: signoff signoff-layouts

SIGNOFF_OUT := $(BUILD)/signoff

# Targets of the project's own sign-off checks (scan shift, four-state reset,
# flat timing, clock insertion and the other measured targets). Each area's
# make file adds its own here. Until there are some, sign-off fails.
SIGNOFF_CHECKS ?=

signoff-layouts: $(PORT)/final.gds $(PORT)/routed.png views-mbx_port \
                 $(TOP)/final.gds $(TOP)/routed.png

# The partition runs first, since the top's level check reads its verdict.
# Both levels run even when the first fails, so that one pass gives all
# misses.
signoff: signoff-layouts $(SIGNOFF_CHECKS)
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for level in mbx_port darkhan_mbx; do \
	    signoff run signoff/$$level.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$$level \
	        > $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
	    tail -1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	if [ -z "$(strip $(SIGNOFF_CHECKS))" ]; then \
	    echo "no project sign-off checks are defined yet"; status=1; \
	fi; \
	exit $$status
