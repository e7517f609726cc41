# ============================================================================
# sim.mk : testbench runs in the four-state simulator
# ============================================================================
# Uses BENCH_* from mk/sim.mk. Each run compiles and simulates in one call,
# and its own warnings follow the bench's verdict in the log.
SIM_BUILD   := $(BUILD)/tb/sim
SIM_THREADS ?= $(THREADS)

.PHONY: bench-sim bench-sim-one

$(SIM_BUILD)/files.f: design.json
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(addprefix +incdir+,$(BENCH_INCLUDE)) $(BENCH_SOURCES) > $@

# $(call simulate,plusargs,log)
define simulate
	$(SIMULATOR_TOOL) sim -f $(SIM_BUILD)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache --seed 1 $(1) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1
endef

bench-sim: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_BUILD)/logs/$$name.log; \
	  $(call simulate,$$args,$$log); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v -e '^poppy: ' -e '^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %s\n' "$$name" $$verdict; \
	done < <($(BENCH_JSON) 'd["bench"]["plusargs"]'); \
	exit $$failed

bench-sim-one: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/logs
	$(call simulate,+test=$(TEST) $(PLUSARGS),$(SIM_BUILD)/logs/test=$(TEST).log); \
	status=$$?; tail -n 5 $(SIM_BUILD)/logs/test=$(TEST).log; \
	test $$status -eq 0 && test "$$(grep -v -e '^poppy: ' -e '^FIGURE ' $(SIM_BUILD)/logs/test=$(TEST).log | tail -n 1)" = "BENCH PASS"
