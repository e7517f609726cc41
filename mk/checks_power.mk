# ============================================================================
# checks_power.mk : idle power against full load
# ============================================================================

PORT_DIR ?= $(BUILD)/mbx_port
TOP_DIR  ?= $(BUILD)/darkhan_mbx

POWER_OUT         ?= $(BUILD)/checks_power
POWER_REPORT      ?= $(BUILD)/checks/idle_power
POWER_LIMIT       ?= 15
POWER_CORNER      ?= TT
POWER_SETTLE_NS   ?= 200
POWER_SIM_THREADS ?= 2
POWER_PENDING     ?=
POWER_CASE        := tests/cases/idle_power

SIGNOFF_CHECKS  += idle_power
CHECK_SELFTESTS += idle_power-selftest

.PHONY: idle_power idle_power-selftest

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The bench and models are copied once, so that both runs of a test see the
# same bench. The RVT cell models are read where the kit keeps them.
POWER_STDCELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
POWER_MACROS   = rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
POWER_VERDICT  = python3 sim/power/idle_power.py --key idle_power --report-dir $(POWER_REPORT) \
                 --limit $(POWER_LIMIT) --corner $(POWER_CORNER) $(if $(POWER_PENDING),--pending-file $(POWER_PENDING))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Each test runs twice on the netlist: to its end, for the bench's verdict
# and the bounds of its steady part, then up to the end of that window while
# net activity is recorded. The workload runs its blended part alone, which
# holds the throughput window; its cases of one mix each follow the window. Any step that fails leaves a row saying that the
# figure could not be measured, and exit status 2.
idle_power:
	@rm -rf $(POWER_OUT)/src $(POWER_OUT)/models $(POWER_OUT)/runs $(POWER_OUT)/*_instances.json \
	    $(POWER_OUT)/*_annotation.txt $(POWER_OUT)/power.log
	@mkdir -p $(POWER_OUT)/src $(POWER_OUT)/models $(POWER_OUT)/runs $(POWER_REPORT)
	@unrun() { $(POWER_VERDICT) --unrunnable "$$1"; exit 2; }; \
	power_args() { if [ "$$1" = workload ]; then echo "+test=workload +part=blended"; else echo "+test=$$1"; fi; }; \
	started=$$(date +%s); \
	for input in $(PORT_DIR)/final.v $(PORT_DIR)/final.spef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef; do \
	    test -s $$input || unrun "$$input is missing or empty"; \
	done; \
	cp rtl/mbx_pkg.sv $(POWER_MACROS) tb/*.sv tb/*.svh $(POWER_OUT)/src/ || unrun "the bench sources could not be copied"; \
	python3 sim/power/activity.py models $(POWER_OUT)/models > $(POWER_OUT)/models.lst \
	    || unrun "the LVT and SLVT cell models could not be written"; \
	{ echo +incdir+$(POWER_OUT)/src; \
	  echo $(POWER_OUT)/src/mbx_pkg.sv; \
	  for model in $(POWER_MACROS); do echo $(POWER_OUT)/src/$$(basename $$model); done; \
	  cat $(POWER_OUT)/models.lst; \
	  echo $(PORT_DIR)/final.v $(TOP_DIR)/final.v; \
	  echo $(POWER_OUT)/src/mbx_tb_pkg.sv $(POWER_OUT)/src/darkhan_mbx_tb.sv; } > $(POWER_OUT)/files.f; \
	\
	for test in idle workload; do \
	    ( $(call power_simulate,$(POWER_OUT)/files.f,$$(power_args $$test),$(POWER_OUT)/runs/$$test.log,$(POWER_OUT)/runs/$$test.status,$(POWER_OUT)/cache_$$test,) ) & \
	done; \
	wait; \
	for test in idle workload; do \
	    $(call power_run_finished,$(POWER_OUT)/runs/$$test.status) || unrun "the $$test run on the netlist did not finish (see $(POWER_OUT)/runs/$$test.log)"; \
	    python3 sim/power/activity.py window $$test $(POWER_OUT)/runs/$$test.log --settle-ns $(POWER_SETTLE_NS) \
	        > $(POWER_OUT)/runs/$$test.window 2> $(POWER_OUT)/runs/$$test.window.err \
	        || unrun "$$(cat $(POWER_OUT)/runs/$$test.window.err)"; \
	done; \
	\
	for test in idle workload; do \
	    read from to < $(POWER_OUT)/runs/$$test.window; \
	    ( $(call power_simulate,$(POWER_OUT)/files.f,$$(power_args $$test),$(POWER_OUT)/runs/$$test.window.log,$(POWER_OUT)/runs/$$test.window.status,$(POWER_OUT)/cache_$$test,$(call power_window_options,$(POWER_OUT)/runs/$$test.saif,$$from,$$to)) ) & \
	done; \
	wait; \
	for test in idle workload; do \
	    read from to < $(POWER_OUT)/runs/$$test.window; \
	    $(call power_run_stopped,$(POWER_OUT)/runs/$$test.window.status) \
	        || unrun "the $$test window run did not reach $$to ps (see $(POWER_OUT)/runs/$$test.window.log)"; \
	    ! grep -q '^MISS' $(POWER_OUT)/runs/$$test.window.log || unrun "the $$test window run reported a miss"; \
	    python3 sim/power/activity.py pins --saif $(POWER_OUT)/runs/$$test.saif \
	        --top-netlist $(TOP_DIR)/final.v --port-netlist $(PORT_DIR)/final.v --expect-ps $$((to - from)) \
	        --out $(POWER_OUT)/runs/$$test.pins.saif --summary $(POWER_OUT)/runs/$$test.activity.json \
	        > $(POWER_OUT)/runs/$$test.pins.log 2>&1 || unrun "$$(tail -1 $(POWER_OUT)/runs/$$test.pins.log)"; \
	done; \
	\
	$(call power_analysis,flow/checks/idle_power.tcl,$(POWER_OUT)/power.log,PORT_DIR=$(PORT_DIR) TOP_DIR=$(TOP_DIR) OUT_DIR=$(POWER_OUT) CORNER=$(POWER_CORNER) IDLE_SAIF=$(POWER_OUT)/runs/idle.pins.saif LOAD_SAIF=$(POWER_OUT)/runs/workload.pins.saif) \
	    || unrun "power analysis failed (see $(POWER_OUT)/power.log)"; \
	grep -q '^power done' $(POWER_OUT)/power.log || unrun "power analysis stopped early (see $(POWER_OUT)/power.log)"; \
	\
	$(POWER_VERDICT) --top-netlist $(TOP_DIR)/final.v --port-netlist $(PORT_DIR)/final.v \
	    --models $(POWER_STDCELLS) $(POWER_MACROS) \
	    --idle-instances $(POWER_OUT)/idle_instances.json --load-instances $(POWER_OUT)/load_instances.json \
	    --idle-activity $(POWER_OUT)/runs/idle.activity.json --load-activity $(POWER_OUT)/runs/workload.activity.json \
	    --idle-annotation $(POWER_OUT)/idle_annotation.txt --load-annotation $(POWER_OUT)/load_annotation.txt; \
	status=$$?; \
	echo "idle_power: run time $$(( $$(date +%s) - started )) s"; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The committed case is a run whose idle window was taken from the workload
# test. The check must reject it on the ratio, and must leave the project's
# pending list alone.
idle_power-selftest:
	@mkdir -p $(POWER_OUT)/selftest
	@rm -f $(POWER_OUT)/selftest/pending
	@python3 sim/power/idle_power.py --key idle_power --report-dir $(POWER_OUT)/selftest --limit 15 \
	    --pending-file $(POWER_OUT)/selftest/pending \
	    --top-netlist $(POWER_CASE)/top.v --port-netlist $(POWER_CASE)/port.v --models $(POWER_STDCELLS) \
	    --idle-instances $(POWER_CASE)/idle_instances.json --load-instances $(POWER_CASE)/load_instances.json \
	    --idle-activity $(POWER_CASE)/idle_activity.json --load-activity $(POWER_CASE)/load_activity.json \
	    --idle-annotation $(POWER_CASE)/idle_annotation.txt --load-annotation $(POWER_CASE)/load_annotation.txt \
	    > $(POWER_OUT)/selftest/out.txt; \
	status=$$?; \
	cat $(POWER_OUT)/selftest/out.txt; \
	test $$status -eq 1 || { echo "idle_power-selftest: the check exited $$status on the bad case, not 1"; exit 1; }; \
	grep -q 'above the limit of 15 %' $(POWER_OUT)/selftest/out.txt \
	    || { echo "idle_power-selftest: the check gave no ratio miss"; exit 1; }; \
	grep -q '^idle_power ' $(POWER_OUT)/selftest/pending \
	    || { echo "idle_power-selftest: the miss row did not go to the redirected list"; exit 1; }; \
	echo "idle_power-selftest: pass"
