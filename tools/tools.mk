# ============================================================================
# tools.mk : tool commands and tool-specific rules
# ============================================================================

# Every other make file calls the macros below and names no tool.

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATOR_TOOL   := poppy
EQUIVALENCE_TOOL := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,top,files,sdc,out,resets,blackboxes,macro libs,clock gate cell)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_RESETS='$(5)' SYNTH_BLACKBOX='$(6)' SYNTH_MACRO_LIBS='$(7)' SYNTH_CLOCK_GATE='$(8)' THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(4)/1_synth.log 2>&1 \
	    || { tail -30 $(4)/1_synth.log; exit 1; }
	grep -h 'FLOW-040' $(4)/1_synth.log
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call layout_stage,level,script,log,environment)
define layout_stage
	mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) BUILD=$(BUILD)/$(1) THREADS=$(THREADS) $(4) \
	$(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 \
	    || { tail -30 $(3); exit 1; }
endef

# A stage of one level whose database lives in a folder of its own, such as
# an ECO's.
# $(call layout_session,level,folder,script,log,environment)
define layout_session
	mkdir -p $(2)
	LEVEL=$(1) BUILD=$(2) THREADS=$(THREADS) $(5) \
	$(LAYOUT_TOOL) -exit $(3) > $(4) 2>&1 \
	    || { tail -30 $(4); exit 1; }
endef

# A stage whose constraints must all match: the log may hold no message that
# a query found nothing or that an exception was dropped.
# $(call constraints_matched,log)
define constraints_matched
	tools/hooks/constraints_matched.sh $(1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call prove_equal,level,design json,netlist,stages,clocks)
define prove_equal
	tools/equiv.sh $(1) $(2) $(3) $(4) '$(5)'
endef

# ----------------------------------------------------------------------------
# Presence of the tools, checked first in CI
# ----------------------------------------------------------------------------
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

# Four-state simulator runs of the bench
include tools/sim.mk

# Tool macros of the project's own sign-off checks
include $(sort $(wildcard tools/checks_*.mk))
