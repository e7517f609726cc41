# ============================================================================
# checks_sta.mk : layout tool call of the flat timing session
# ============================================================================

# The session's exit status is the caller's to judge: 0 when the mode was
# timed, 2 when it could not be.
# $(call flat_session,mode,log,environment)
define flat_session
	mkdir -p $(dir $(2))
	MODE=$(1) THREADS=$(THREADS) $(3) $(LAYOUT_TOOL) -exit flow/checks/flat_timing.tcl > $(2) 2>&1
endef
