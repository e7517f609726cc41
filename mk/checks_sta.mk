# ============================================================================
# checks_sta.mk : flat timing, clock insertion and SLVT share
# ============================================================================

.PHONY: flat_timing clock_insertion slvt_share \
        flat_timing-selftest clock_insertion-selftest slvt_share-selftest checks-sta-inputs

PORT_DIR      ?= $(BUILD)/mbx_port
TOP_DIR       ?= $(BUILD)/darkhan_mbx
CHECK_PENDING ?= signoff/pending

SIGNOFF_CHECKS  += flat_timing clock_insertion slvt_share
CHECK_SELFTESTS += flat_timing-selftest clock_insertion-selftest slvt_share-selftest

FLAT_OUT     := $(BUILD)/checks/flat_timing
CLOCK_OUT    := $(BUILD)/checks/clock_insertion
SLVT_OUT     := $(BUILD)/checks/slvt_share
STA_SELFTEST := $(BUILD)/checks_sta/selftest
FLAT_MODES   := drive parked shift

# $(call flat_env,report folder,sink folder,partition folder)
flat_env = CHECK_OUT=$(1) CLOCK_OUT=$(2) TOP_DIR=$(TOP_DIR) PORT_DIR=$(3)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each mode is timed in a session of its own, which writes its figures, and
# the verdict is drawn over all modes. A mode is timed again when any of its
# inputs, or the folders that they come from, change. A missing input is the
# session's to report, so the inputs are listed, not made prerequisites.
FLAT_INPUTS = $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(PORT_DIR)/final.v $(PORT_DIR)/final.spef \
              $(wildcard constraints/darkhan_mbx_*.sdc) flow/checks/flat_timing.tcl

checks-sta-inputs:

$(FLAT_OUT)/inputs.txt: checks-sta-inputs
	@mkdir -p $(@D)
	@for file in $(FLAT_INPUTS); do ls -lL --time-style=full-iso $$file 2>&1; done > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLAT_OUT)/%/figures.tsv: $(FLAT_OUT)/inputs.txt
	$(call flat_session,$*,$(FLAT_OUT)/$*/session.log,$(call flat_env,$(FLAT_OUT),$(CLOCK_OUT),$(PORT_DIR)) EXTRA_SDC=constraints/darkhan_mbx_stream_mask.sdc) || true

flat_timing: $(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(mode)/figures.tsv)
	@CHECK_OUT=$(FLAT_OUT) PENDING_FILE=$(CHECK_PENDING) tclsh flow/checks/flat_timing.tcl

# ----------------------------------------------------------------------------
# Clock insertion and skew, from the sinks of the drive and parked sessions
# ----------------------------------------------------------------------------
clock_insertion: $(FLAT_OUT)/drive/figures.tsv $(FLAT_OUT)/parked/figures.tsv
	@CHECK_OUT=$(CLOCK_OUT) PENDING_FILE=$(CHECK_PENDING) tclsh flow/checks/clock_insertion.tcl $(CLOCK_OUT)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
slvt_share:
	@python3 flow/checks/slvt_share.py --top $(TOP_DIR)/final.v --partition $(PORT_DIR)/final.v \
	    --out $(SLVT_OUT) --pending-file $(CHECK_PENDING)

# ----------------------------------------------------------------------------
# Self-tests on bad inputs
# ----------------------------------------------------------------------------
# Each must see its check reject the case with the expected reason. Rows go
# to a pending list of the self-test's own.

# An over-tight core clock must fail setup, and a partition SPEF cut after
# its first net must stop the session.
flat_timing-selftest:
	rm -rf $(STA_SELFTEST)/flat_timing
	mkdir -p $(STA_SELFTEST)/flat_timing/broken
	touch $(STA_SELFTEST)/flat_timing/pending
	$(call flat_session,drive,$(STA_SELFTEST)/flat_timing/tight/drive/session.log,$(call flat_env,$(STA_SELFTEST)/flat_timing/tight,$(STA_SELFTEST)/flat_timing/tight,$(PORT_DIR)) CORNERS=SS EXTRA_SDC=tests/cases/flat_timing/tight_core.sdc) || true
	CHECK_OUT=$(STA_SELFTEST)/flat_timing/tight MODES=drive CORNERS=SS PENDING_FILE=$(STA_SELFTEST)/flat_timing/pending \
	    tclsh flow/checks/flat_timing.tcl > $(STA_SELFTEST)/flat_timing/tight.txt; test $$? -eq 1
	grep -E 'FAIL setup -[0-9.]+ ps in drive SS' $(STA_SELFTEST)/flat_timing/tight.txt
	ln -s $(abspath $(PORT_DIR)/final.v) $(STA_SELFTEST)/flat_timing/broken/final.v
	awk '{ print } /^\*END/ { exit }' $(PORT_DIR)/final.spef > $(STA_SELFTEST)/flat_timing/broken/final.spef
	$(call flat_session,drive,$(STA_SELFTEST)/flat_timing/cut/drive/session.log,$(call flat_env,$(STA_SELFTEST)/flat_timing/cut,$(STA_SELFTEST)/flat_timing/cut,$(STA_SELFTEST)/flat_timing/broken) CORNERS=SS) || true
	CHECK_OUT=$(STA_SELFTEST)/flat_timing/cut MODES=drive CORNERS=SS PENDING_FILE=$(STA_SELFTEST)/flat_timing/pending \
	    tclsh flow/checks/flat_timing.tcl > $(STA_SELFTEST)/flat_timing/cut.txt; test $$? -eq 2
	grep -E 'CANNOT RUN, drive: [0-9]+ loaded nets have no parasitics' $(STA_SELFTEST)/flat_timing/cut.txt

# A partition sink 42 ps over the core limit.
clock_insertion-selftest:
	rm -rf $(STA_SELFTEST)/clock_insertion
	mkdir -p $(STA_SELFTEST)/clock_insertion
	touch $(STA_SELFTEST)/clock_insertion/pending
	CHECK_OUT=$(STA_SELFTEST)/clock_insertion PENDING_FILE=$(STA_SELFTEST)/clock_insertion/pending \
	    tclsh flow/checks/clock_insertion.tcl tests/cases/clock_insertion > $(STA_SELFTEST)/clock_insertion/late.txt; test $$? -eq 1
	grep -F 'FAIL core insertion core_pll 642.0 ps against 600 ps in drive SS at u_port5/' $(STA_SELFTEST)/clock_insertion/late.txt

# Two partition copies with four SLVT cells each.
slvt_share-selftest:
	rm -rf $(STA_SELFTEST)/slvt_share
	mkdir -p $(STA_SELFTEST)/slvt_share
	touch $(STA_SELFTEST)/slvt_share/pending
	python3 flow/checks/slvt_share.py --top tests/cases/slvt_share/darkhan_mbx.v --partition tests/cases/slvt_share/mbx_port.v \
	    --out $(STA_SELFTEST)/slvt_share --pending-file $(STA_SELFTEST)/slvt_share/pending > $(STA_SELFTEST)/slvt_share/slvt.txt; test $$? -eq 1
	grep -F 'FAIL SLVT share 44.44 % over 28 %' $(STA_SELFTEST)/slvt_share/slvt.txt
