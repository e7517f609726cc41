# ============================================================================
# handoff.mk : hand-off views of both levels from the routed databases
# ============================================================================

.PHONY: handoff handoff-selftest

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := mbx_port darkhan_mbx
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := drive parked shift

# Every file that make handoff must leave, not empty, in each level's folder:
# the level's name with each suffix, and the copied mode constraints
HANDOFF_SUFFIXES := .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)
handoff_files = $(addprefix $(1),$(HANDOFF_SUFFIXES)) $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc)

# Routed database of each level
HANDOFF_SOURCE_mbx_port    := $(PORT)
HANDOFF_SOURCE_darkhan_mbx := $(TOP)

# A clock-to-output arc of each level, read at every corner
HANDOFF_ARC_mbx_port    := beat_valid
HANDOFF_ARC_darkhan_mbx := pcie_tx_valid

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(call handoff_level,level,views of lower levels by corner)
define handoff_level
# Each corner is written in a session of its own, with its parasitics.
$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE_$(1))/final.odb flow/views.tcl constraints/$(1)_views.sdc $(2)
	mkdir -p $(HANDOFF)/$(1)/logs
	$$(call layout_session,$(1),$(HANDOFF_SOURCE_$(1)),flow/views.tcl,$(HANDOFF)/$(1)/logs/views_$$*.log,$$(call stage_env,$(1)) CORNER=$$* VIEWS_DIR=$(HANDOFF)/$(1) WRITE_SPEF=1)
	$$(call constraints_matched,$(HANDOFF)/$(1)/logs/views_$$*.log)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib

# The mode constraints are written flat at the slow corner, and copied with
# the files that they source, as sign-off reads them.
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1)_SS.spef constraints/$(1)_%.sdc $(wildcard constraints/$(1)_*.sdc)
	$$(call layout_session,$(1),$(HANDOFF_SOURCE_$(1)),flow/views.tcl,$(HANDOFF)/$(1)/logs/sdc_$$*.log,$$(call stage_env,$(1)) CORNER=SS VIEWS_DIR=$(HANDOFF)/$(1) MODE=$$*)
	$$(call constraints_matched,$(HANDOFF)/$(1)/logs/sdc_$$*.log)

$(HANDOFF)/$(1)/constraints/$(1)_%.sdc: constraints/$(1)_%.sdc $(wildcard constraints/$(1)_*.sdc)
	mkdir -p $$(@D)
	cp $$< $$(sort $$(filter-out $$<,$$(shell grep -o 'constraints/$(1)_[a-z]*\.sdc' $$<))) $$(@D)/

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# The netlist is written by the routing stage beside its database.
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1))/final.odb
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE_$(1))/final.v $$@
endef

$(eval $(call handoff_level,mbx_port,))
$(eval $(call handoff_level,darkhan_mbx,$(PORT)/mbx_port_%.lib))

# ----------------------------------------------------------------------------
# Check of the delivered set
# ----------------------------------------------------------------------------
# Every file must be there and not empty, and each corner's view must come
# from that corner alone. A view written with the slow corner loaded beside
# its own shows the slow clock to output, so the fast arc must be below 80%
# of the slow one and the typical arc between the two.
# $(call liberty_arc,file,output pin)
liberty_arc = awk -v pin=$(2) 'index($$0, "pin(\"" pin "\")") { found = 1 } \
    found && /cell_rise/ { getline; gsub(/[^0-9.,]/, ""); split($$0, value, ","); print value[1]; exit }' $(1)

# $(call handoff_check,folder)
define handoff_check
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    for file in $(addprefix $${level},$(HANDOFF_SUFFIXES)) $(foreach mode,$(HANDOFF_MODES),constraints/$${level}_$(mode).sdc); do \
	        test -s $(1)/$$level/$$file || { echo "handoff: MISSING $$level/$$file"; status=1; }; \
	    done; \
	    case $$level in mbx_port) pin=$(HANDOFF_ARC_mbx_port) ;; *) pin=$(HANDOFF_ARC_darkhan_mbx) ;; esac; \
	    for corner in $(HANDOFF_CORNERS); do \
	        arc=$$(test -s $(1)/$$level/$${level}_$$corner.lib && $(call liberty_arc,$(1)/$$level/$${level}_$$corner.lib,$$pin)); \
	        eval "arc_$$corner=$${arc:-none}"; \
	    done; \
	    printf 'handoff: %-12s clock to %-14s SS %8s  TT %8s  FF %8s ps\n' $$level $$pin $$arc_SS $$arc_TT $$arc_FF; \
	    python3 -c 'import sys; ss, tt, ff = (float(x) for x in sys.argv[1:]); sys.exit(not (ff < 0.8 * ss and ff < tt < ss))' \
	        $$arc_SS $$arc_TT $$arc_FF 2> /dev/null \
	        || { echo "handoff: CORNER $$level views do not slow down from FF through TT to SS"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "handoff: every view of both levels is present, one corner a view"; \
	exit $$status
endef

handoff: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_files,$(level))))
	@$(call handoff_check,$(HANDOFF))

# Bad case: a linked copy of the delivered set with the partition's FF view
# replaced by its SS view and the top's parked constraints removed. The check
# must reject both.
HANDOFF_BAD := $(BUILD)/selftest/handoff

handoff-selftest: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(dir $(HANDOFF_BAD))
	cp -al $(HANDOFF) $(HANDOFF_BAD)
	rm $(HANDOFF_BAD)/mbx_port/mbx_port_FF.lib $(HANDOFF_BAD)/darkhan_mbx/darkhan_mbx_parked.sdc
	cp $(HANDOFF)/mbx_port/mbx_port_SS.lib $(HANDOFF_BAD)/mbx_port/mbx_port_FF.lib
	@($(call handoff_check,$(HANDOFF_BAD))) > $(HANDOFF_BAD)/check.log; \
	status=$$?; cat $(HANDOFF_BAD)/check.log; \
	test $$status -eq 1 && grep -q 'MISSING darkhan_mbx/darkhan_mbx_parked.sdc' $(HANDOFF_BAD)/check.log \
	    && grep -q 'CORNER mbx_port' $(HANDOFF_BAD)/check.log \
	    && echo "handoff-selftest: pass, the missing view and the slow fast view are rejected"
