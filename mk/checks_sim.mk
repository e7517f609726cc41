# ============================================================================
# checks_sim.mk : scan shift, four-state reset and clock pulse checks
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
PORT_DIR   ?= $(BUILD)/mbx_port
TOP_DIR    ?= $(BUILD)/darkhan_mbx
CHECKS_SIM := $(BUILD)/checks_sim
SIM_CHECKS := sim/checks

SIGNOFF_CHECKS  += scan_shift reset_four_state pulse_width
CHECK_SELFTESTS += scan_shift-selftest reset_four_state-selftest pulse_width-selftest

.PHONY: scan_shift scan_shift-selftest reset_four_state reset_four_state-selftest \
        pulse_width pulse_width-selftest

# The simulator macro comes from the tool make files. Without them every run
# fails, and the checks report that they cannot run. Each check keeps the
# simulator's cache only for its own runs, since a netlist's takes about 1 GB.
check_simulate      ?= false
CHECK_SIM_ASSERTION ?=

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT cells are renamed copies,
# written to the build folder at run time.
CELL_MODELS := $(CHECKS_SIM)/cells/asap7_cells.v

$(CELL_MODELS): $(SIM_CHECKS)/cell_models.py
	python3 -B $(SIM_CHECKS)/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_SHIFT     = python3 -B $(SIM_CHECKS)/scan_shift.py
SCAN_SHIFT_OUT = $(CHECKS_SIM)/scan_shift

# $(call scan_shift_run,port dir,top dir,levels,scratch,report dir,extra arguments)
define scan_shift_run
	$(SCAN_SHIFT) prepare --port-dir $(1) --top-dir $(2) --levels $(3) --cells $(CELL_MODELS) \
	    --out $(4) --report-dir $(5) $(6)
	for level in $(subst $(comma), ,$(3)); do \
	    $(call check_simulate,$(4)/$$level.f,scan_shift_$${level}_tb,$(4)/$$level.log,$(4)/cache,1); \
	    echo $$? > $(4)/$$level.status; \
	done
	rm -rf $(4)/cache
endef
comma := ,
space := $(subst ,, )

scan_shift: $(CELL_MODELS)
	$(call scan_shift_run,$(PORT_DIR),$(TOP_DIR),port$(comma)top,$(SCAN_SHIFT_OUT),$(BUILD)/checks/scan_shift,)
	$(SCAN_SHIFT) judge --port-dir $(PORT_DIR) --top-dir $(TOP_DIR) --levels port,top --cells $(CELL_MODELS) \
	    --out $(SCAN_SHIFT_OUT) --report-dir $(BUILD)/checks/scan_shift

# Bad case: the partition netlist with the scan inputs of two flops in
# chains 0 and 1 swapped.
SCAN_SHIFT_BAD = $(CHECKS_SIM)/selftest/scan_shift

scan_shift-selftest: $(CELL_MODELS)
	rm -rf $(SCAN_SHIFT_BAD)
	python3 -B $(SIM_CHECKS)/mutate.py swap-scan $(PORT_DIR)/final.v $(SCAN_SHIFT_BAD)/mbx_port/final.v
	$(call scan_shift_run,$(SCAN_SHIFT_BAD)/mbx_port,$(TOP_DIR),port,$(SCAN_SHIFT_BAD),$(SCAN_SHIFT_BAD)/report,--pending-file $(SCAN_SHIFT_BAD)/pending)
	$(SCAN_SHIFT) judge --port-dir $(SCAN_SHIFT_BAD)/mbx_port --top-dir $(TOP_DIR) --levels port \
	    --cells $(CELL_MODELS) --out $(SCAN_SHIFT_BAD) --report-dir $(SCAN_SHIFT_BAD)/report \
	    --pending-file $(SCAN_SHIFT_BAD)/pending > $(SCAN_SHIFT_BAD)/judge.log; \
	status=$$?; cat $(SCAN_SHIFT_BAD)/judge.log; \
	test $$status -eq 1 && grep -q 'scan_out\[0\] (port): .*pattern does not arrive' $(SCAN_SHIFT_BAD)/judge.log \
	    && echo "scan_shift-selftest: pass, the swapped chain is rejected"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The RTL runs with its assertions, the synthesized and routed netlists of
# both levels with the partition linked in. Seeds change the clock phases.
RESET_CHECK     = python3 -B $(SIM_CHECKS)/reset_four_state.py
RESET_CHECK_OUT = $(CHECKS_SIM)/reset_four_state
RESET_RUNS     ?= rtl:1 synth:1 final:1 final:2 final:3

# $(call reset_check_run,views,runs,scratch,report dir,extra arguments)
define reset_check_run
	$(RESET_CHECK) prepare --views $(1) --port-dir $(PORT_DIR) --top-dir $(TOP_DIR) --cells $(CELL_MODELS) \
	    --out $(3) --report-dir $(4) $(5)
	for run in $(2); do \
	    view=$${run%%:*}; seed=$${run##*:}; \
	    $(call check_simulate,$(3)/$$view.f,reset_four_state_tb,$(3)/$$view.$$seed.log,$(3)/cache,$$seed); \
	    echo $$? > $(3)/$$view.$$seed.status; \
	done
	rm -rf $(3)/cache
endef

# RESET_CHECK_ARGS can swap design files for an ECO's patched copies.
RESET_CHECK_ARGS ?=

reset_four_state: $(CELL_MODELS)
	$(call reset_check_run,rtl$(comma)synth$(comma)final,$(RESET_RUNS),$(RESET_CHECK_OUT),$(BUILD)/checks/reset_four_state,$(RESET_CHECK_ARGS))
	$(RESET_CHECK) judge --runs $(subst $(space),$(comma),$(strip $(RESET_RUNS))) --out $(RESET_CHECK_OUT) \
	    --report-dir $(BUILD)/checks/reset_four_state --assertion-pattern '$(CHECK_SIM_ASSERTION)'

# Bad case: an RTL copy in which pcie_tx_valid keeps its value through the
# PCIe reset.
RESET_CHECK_BAD = $(CHECKS_SIM)/selftest/reset_four_state

reset_four_state-selftest: $(CELL_MODELS)
	rm -rf $(RESET_CHECK_BAD)
	python3 -B $(SIM_CHECKS)/mutate.py drop-line rtl/pcie_tx.sv $(RESET_CHECK_BAD)/pcie_tx.sv \
	    --match 'pcie_tx_valid <= 1.b0;'
	$(call reset_check_run,rtl,rtl:1,$(RESET_CHECK_BAD),$(RESET_CHECK_BAD)/report,--replace rtl/pcie_tx.sv=$(RESET_CHECK_BAD)/pcie_tx.sv --pending-file $(RESET_CHECK_BAD)/pending)
	$(RESET_CHECK) judge --runs rtl:1 --out $(RESET_CHECK_BAD) --report-dir $(RESET_CHECK_BAD)/report \
	    --assertion-pattern '$(CHECK_SIM_ASSERTION)' --pending-file $(RESET_CHECK_BAD)/pending \
	    > $(RESET_CHECK_BAD)/judge.log; \
	status=$$?; cat $(RESET_CHECK_BAD)/judge.log; \
	test $$status -eq 1 && grep -q 'MISS pcie_tx_valid unknown' $(RESET_CHECK_BAD)/judge.log \
	    && echo "reset_four_state-selftest: pass, the unreset pcie_tx_valid is rejected"

# ----------------------------------------------------------------------------
# Clock root pulse widths
# ----------------------------------------------------------------------------
# The routed top runs alone, with empty partitions, since no partition
# logic reaches a root.
PULSE_CHECK     = python3 -B $(SIM_CHECKS)/pulse_width.py
PULSE_CHECK_OUT = $(CHECKS_SIM)/pulse_width
PULSE_SEED     ?= 1

pulse_width: $(CELL_MODELS)
	$(PULSE_CHECK) prepare --view netlist --top-dir $(TOP_DIR) --cells $(CELL_MODELS) --out $(PULSE_CHECK_OUT) \
	    --report-dir $(BUILD)/checks/pulse_width
	$(call check_simulate,$(PULSE_CHECK_OUT)/run.f,pulse_width_tb,$(PULSE_CHECK_OUT)/run.log,$(PULSE_CHECK_OUT)/cache,$(PULSE_SEED)); \
	echo $$? > $(PULSE_CHECK_OUT)/run.status
	rm -rf $(PULSE_CHECK_OUT)/cache
	$(PULSE_CHECK) judge --view netlist --out $(PULSE_CHECK_OUT) --report-dir $(BUILD)/checks/pulse_width \
	    --assertion-pattern '$(CHECK_SIM_ASSERTION)'

# Bad case: an RTL copy of the root whose leg enables follow the select
# directly, without synchronizers or the wait for the other leg.
PULSE_CHECK_BAD = $(CHECKS_SIM)/selftest/pulse_width

pulse_width-selftest:
	rm -rf $(PULSE_CHECK_BAD)
	python3 -B $(SIM_CHECKS)/mutate.py replace rtl/clock_root.sv $(PULSE_CHECK_BAD)/clock_root.sv \
	    --old 'assign leg_enable[leg] = enable_q;' --new 'assign leg_enable[leg] = (leg == 0) ? select : !select;'
	$(PULSE_CHECK) prepare --view rtl --replace rtl/clock_root.sv=$(PULSE_CHECK_BAD)/clock_root.sv \
	    --out $(PULSE_CHECK_BAD) --report-dir $(PULSE_CHECK_BAD)/report --pending-file $(PULSE_CHECK_BAD)/pending
	$(call check_simulate,$(PULSE_CHECK_BAD)/run.f,pulse_width_tb,$(PULSE_CHECK_BAD)/run.log,$(PULSE_CHECK_BAD)/cache,$(PULSE_SEED)); \
	echo $$? > $(PULSE_CHECK_BAD)/run.status
	rm -rf $(PULSE_CHECK_BAD)/cache
	$(PULSE_CHECK) judge --view rtl --out $(PULSE_CHECK_BAD) --report-dir $(PULSE_CHECK_BAD)/report \
	    --assertion-pattern '$(CHECK_SIM_ASSERTION)' --pending-file $(PULSE_CHECK_BAD)/pending \
	    > $(PULSE_CHECK_BAD)/judge.log; \
	status=$$?; cat $(PULSE_CHECK_BAD)/judge.log; \
	test $$status -eq 1 && grep -q 'MISS u_port_root.*by select): .*pulses shorter than' $(PULSE_CHECK_BAD)/judge.log \
	    && echo "pulse_width-selftest: pass, the unsynchronized root is rejected"
