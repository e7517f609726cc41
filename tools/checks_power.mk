# ============================================================================
# checks_power.mk : tool macros of the idle power check
# ============================================================================
# Uses SIMULATOR_TOOL and LAYOUT_TOOL from tools.mk.

POWER_SIM_TIMEOUT    ?= 1200
POWER_LAYOUT_TIMEOUT ?= 1800

# ----------------------------------------------------------------------------
# Netlist bench runs
# ----------------------------------------------------------------------------
# Zero-delay run of the bench on the linked netlists, from unknown register
# values. The status file tells a run stopped at its time limit from a crash.
# $(call power_simulate,file list,plusargs,log,status file,cache,extra options)
define power_simulate
	timeout $(POWER_SIM_TIMEOUT) $(SIMULATOR_TOOL) sim -f $(1) --top darkhan_mbx_tb --timescale 1ns/1ps -nospecify \
	    --threads $(POWER_SIM_THREADS) --cache $(5) --seed 1 $(2) +period_ns=$(BENCH_PERIOD) \
	    --status $(4) --status-ended $(6) > $(3) 2>&1
endef

# Net activity of the design under the bench, from a time to the end of the
# run, both in ps.
# $(call power_window_options,activity file,from,to)
power_window_options = -timeout $(3) --activity $(1) --activity-scope darkhan_mbx_tb.dut --activity-from $(2)

# First status line of a run ended by its time limit, and of a run that
# reached its own end. Any other ending is a failure of the run.
# $(call power_run_stopped,status file)
power_run_stopped  = grep -qx 'stopped 0' $(1)
power_run_finished = grep -qx 'ran 0' $(1)

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------
# $(call power_analysis,script,log,environment)
define power_analysis
	$(3) THREADS=$(THREADS) timeout $(POWER_LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
endef
