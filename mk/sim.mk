# ============================================================================
# sim.mk : top-level testbench runs in Verilator
# ============================================================================
# BENCH_DESIGN and BENCH_BUILD name another copy of the design and bench,
# such as the patched copy of an ECO.
BENCH_DESIGN  ?= design.json
BENCH_BUILD   ?= $(BUILD)/tb
BENCH_TOP     := darkhan_mbx_tb
BENCH_BIN     := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
BENCH_PERIOD  := 1.1111
BENCH_JSON    := python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(eval(sys.argv[1])))'
BENCH_SOURCES  = $(shell $(BENCH_JSON) 'd["files"] + sorted(__import__("glob").glob("rtl/models/*.sv")) + d["bench"]["files"]')
BENCH_INCLUDE  = $(shell $(BENCH_JSON) 'd["bench"]["inc"]')
TEST          ?= formats

.PHONY: bench bench-build bench-one

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The kit's cell and macro models in rtl/models stand in for the ones that
# sign-off brings, so the list here is longer than the design's own.
bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_SOURCES) $(foreach dir,$(BENCH_INCLUDE),$(wildcard $(dir)/*.svh))
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    $(addprefix -I,$(BENCH_INCLUDE)) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator \
	    $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every plusargs entry of design.json is one run, named as sign-off names it.
# A run passes only when its last line, before the simulator's closing report
# and without FIGURE lines, is BENCH PASS.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %-5s %6.1f s\n' "$$name" $$verdict $$seconds; \
	done < <($(BENCH_JSON) 'd["bench"]["plusargs"]'); \
	exit $$failed

bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_BUILD)/logs
	$(BENCH_BIN) +test=$(TEST) $(PLUSARGS) +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(BENCH_BUILD)/logs/test=$(TEST).log
	@test "$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_BUILD)/logs/test=$(TEST).log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Staging FIFO fault run
# ----------------------------------------------------------------------------
# The staging FIFO's Gray-step assertions must be live from the first core
# cycle after a core reset. A fault module, bound into the bench for this run
# only, forces one bad read-side step of port 0 in that cycle. The target
# passes only when the same test passes without the fault and stops at the
# read-side assertion with it. GRAY_FAULT_ARGS empty shows the target failing.
GRAY_FAULT_BUILD  := $(BUILD)/tb/gray_fault
GRAY_FAULT_BIN    := $(GRAY_FAULT_BUILD)/verilator/V$(BENCH_TOP)
GRAY_FAULT_SOURCE := tests/cases/stage_gray_fault/stage_gray_fault.sv
GRAY_FAULT_ARGS   ?= +gray_fault

.PHONY: bench-gray-fault

$(GRAY_FAULT_BIN): design.json $(GRAY_FAULT_SOURCE) $(wildcard rtl/*.sv rtl/lib/*.sv rtl/models/*.sv tb/*.sv tb/*.svh)
	@mkdir -p $(GRAY_FAULT_BUILD)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    $(addprefix -I,$(BENCH_INCLUDE)) --top-module $(BENCH_TOP) -Mdir $(GRAY_FAULT_BUILD)/verilator \
	    $(BENCH_SOURCES) $(GRAY_FAULT_SOURCE) > $(GRAY_FAULT_BUILD)/build.log 2>&1 \
	    || { tail -30 $(GRAY_FAULT_BUILD)/build.log; exit 1; }

bench-gray-fault: $(GRAY_FAULT_BIN)
	@mkdir -p $(GRAY_FAULT_BUILD)/logs
	@clean=$(GRAY_FAULT_BUILD)/logs/without_fault.log; \
	faulty=$(GRAY_FAULT_BUILD)/logs/with_fault.log; \
	timeout 300 $(GRAY_FAULT_BIN) +test=core_release +period_ns=$(BENCH_PERIOD) > $$clean 2>&1; \
	timeout 300 $(GRAY_FAULT_BIN) +test=core_release $(GRAY_FAULT_ARGS) +period_ns=$(BENCH_PERIOD) > $$faulty 2>&1; \
	status=$$?; \
	grep -h -e 'forced' -e 'Assertion failed' -e '^BENCH' $$clean $$faulty; \
	forced_ns=$$(sed -n 's/^NOTE \([0-9.]*\) ns: read-side Gray pointer of port 0 forced.*/\1/p' $$faulty); \
	failed_ps=$$(sed -n 's/^\[\([0-9]*\)\] %Error: stage_fifo.sv:[0-9]*: Assertion failed in $(BENCH_TOP).dut.u_port0.u_fifo.*/\1/p' $$faulty | head -n 1); \
	if [ "$$(grep -v -e '^- ' -e '^FIGURE ' $$clean | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "gray fault run FAIL: the run without the fault did not pass"; exit 1; \
	elif [ $$status -eq 0 ] || [ -z "$$forced_ns" ] || [ -z "$$failed_ps" ]; then \
	  echo "gray fault run FAIL: the forced Gray step went unseen"; exit 1; \
	elif ! awk -v forced=$$forced_ns -v failed=$$failed_ps 'BEGIN { exit !(failed / 1000.0 - forced <= $(BENCH_PERIOD)) }'; then \
	  echo "gray fault run FAIL: the assertion fired later than the next core cycle"; exit 1; \
	else \
	  echo "gray fault run pass: forced at $$forced_ns ns, the assertion stopped the run at $$failed_ps ps"; \
	fi

# ----------------------------------------------------------------------------
# Draws of the mixes in turn
# ----------------------------------------------------------------------------
# test=workload runs one draw alone with +rotation=five or six and +draw=SEED,
# which sets each port's first place in the list and first channel. The target
# runs the draws DRAW_FIRST to DRAW_LAST of both lists, DRAW_JOBS at a time,
# and lists those that lost a message. It is a search, outside CI.
DRAW_FIRST ?= 1
DRAW_LAST  ?= 40
DRAW_JOBS  ?= 8
DRAW_LOGS  := $(BENCH_BUILD)/draws

.PHONY: bench-draws

bench-draws: $(BENCH_BIN)
	@rm -rf $(DRAW_LOGS) && mkdir -p $(DRAW_LOGS)
	@for list in five six; do \
	  for seed in $$(seq $(DRAW_FIRST) $(DRAW_LAST)); do echo "$$list $$seed"; done; \
	done | xargs -P $(DRAW_JOBS) -n 2 sh -c 'timeout 300 $(BENCH_BIN) +test=workload +rotation=$$0 +draw=$$1 \
	    +period_ns=$(BENCH_PERIOD) > $(DRAW_LOGS)/$$0.$$1.log 2>&1; true'
	@tried=0; failed=0; \
	for log in $(DRAW_LOGS)/*.log; do \
	  tried=$$((tried + 1)); \
	  if [ "$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); \
	    grep -h -e 'place/channel' -e 'messages lost' $$log | sed 's/^NOTE [0-9.]* ns: //'; \
	  fi; \
	done; \
	echo "$$tried draws, $$failed lost messages"
