# ============================================================================
# eco.mk : functional ECO 1 on the released top
# ============================================================================
# The released RTL, bench and top database stay as they are. The ECO's RTL and
# bench changes are patches applied to copies in $(ECO1), and its layout is a
# scripted stage on the released top's routed database.

.PHONY: eco1-copy eco1-bench eco1-bench-one eco1-layout

ECO1         := $(BUILD)/eco1
ECO1_TOP     := $(BUILD)/darkhan_mbx_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_FILES   := $(patsubst rtl/%,$(ECO1)/rtl/%,$(TOP_FILES))

# ----------------------------------------------------------------------------
# Patched copies of the RTL, the bench and the design description
# ----------------------------------------------------------------------------
# Paths in the copied design description are rewritten to the copies, so that
# sign-off, the simulator and synthesis read the patched files.
$(ECO1)/design.json: design.json $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/lib/*.sv rtl/models/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO1)
	mkdir -p $(ECO1)
	cp -r rtl tb design.json $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1) < $$patch || exit 1; done
	sed -i 's#"rtl/#"$(ECO1)/rtl/#g; s#"tb/#"$(ECO1)/tb/#g; s#"tb"#"$(ECO1)/tb"#g' $(ECO1)/design.json

eco1-copy: $(ECO1)/design.json

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
ECO1_BENCH := BENCH_DESIGN=$(ECO1)/design.json BENCH_BUILD=$(ECO1)/bench

eco1-bench: $(ECO1)/design.json
	$(MAKE) --no-print-directory bench $(ECO1_BENCH)

eco1-bench-one: $(ECO1)/design.json
	$(MAKE) --no-print-directory bench-one $(ECO1_BENCH)

# ----------------------------------------------------------------------------
# Random start states of the patched copy
# ----------------------------------------------------------------------------
# The two runs that failed on release 1.3 come first, then every run of the
# copy's design description from three more random starts, four at a time.
# Each run passes by the rule of the bench target.
ECO1_RANDOM       := $(ECO1)/bench/random
ECO1_RANDOM_BIN    = $(ECO1)/bench/verilator/V$(BENCH_TOP)
ECO1_RANDOM_SEEDS := 1 2 3
ECO1_RANDOM_JOBS  := 4

.PHONY: eco1-random

eco1-random: $(ECO1)/design.json
	$(MAKE) --no-print-directory bench-build $(ECO1_BENCH)
	@rm -rf $(ECO1_RANDOM)
	@mkdir -p $(ECO1_RANDOM)
	@{ echo "+test=single +verilator+seed+4 +verilator+rand+reset+2"; \
	  echo "+test=resets +verilator+seed+4 +verilator+rand+reset+2"; \
	  python3 -c 'import json; print("\n".join(json.load(open("$(ECO1)/design.json"))["bench"]["plusargs"]))' \
	  | while read -r args; do \
	      for seed in $(ECO1_RANDOM_SEEDS); do echo "$$args +verilator+rand+reset+2 +verilator+seed+$$seed"; done; \
	    done; } > $(ECO1_RANDOM)/runs.txt

	@while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  while [ $$(jobs -r | wc -l) -ge $(ECO1_RANDOM_JOBS) ]; do wait -n; done; \
	  { start=$$(date +%s.%N); \
	    timeout 300 $(ECO1_RANDOM_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(ECO1_RANDOM)/$$name.log 2>&1; \
	    awk "BEGIN { print $$(date +%s.%N) - $$start }" > $(ECO1_RANDOM)/$$name.seconds; } & \
	done < $(ECO1_RANDOM)/runs.txt; \
	wait

	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO1_RANDOM)/$$name.log; \
	  if [ "$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-72s %-5s %6.1f s\n' "$$name" $$verdict $$(cat $(ECO1_RANDOM)/$$name.seconds); \
	done < $(ECO1_RANDOM)/runs.txt; \
	exit $$failed
