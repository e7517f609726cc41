# ============================================================================
# eco1.mk : functional ECO 1 on the top of release 1.5
# ============================================================================
# The released RTL, bench and top database stay as they are. The ECO's RTL and
# bench changes are patches applied to copies in $(ECO1), and its layout is a
# scripted stage on the released top's routed database.

.PHONY: eco1-copy eco1-bench eco1-bench-one eco1-layout

ECO1         := $(BUILD)/eco1
ECO1_TOP     := $(BUILD)/darkhan_mbx_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_FILES   := $(patsubst rtl/%,$(ECO1)/rtl/%,$(TOP_FILES))
ECO1_CHANGED := rtl/darkhan_mbx.sv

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

# lock, design and bench checks in continuous integration
ci-function-eco1: $(ECO1)/design.json
	signoff run signoff/darkhan_mbx_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/darkhan_mbx_eco1

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The ECO's layout is not built from this netlist. Sign-off's equivalence
# check compares the ECO layout with it.
$(ECO1_TOP)/1_synth.v: $(ECO1)/design.json $(TOP_SDC) tools/synth.tcl $(PORT)/mbx_port_SS.lib
	$(call synthesize,darkhan_mbx,$(ECO1_FILES),constraints/darkhan_mbx_flow.sdc,$(ECO1_TOP),$(TOP_RESETS),mbx_port,$(TOP_LIBS),$(TOP_CLOCK_GATE))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The ECO stage edits the released top's routed database. The timing ECO
# stage of every level then runs on its result, and passes a layout that
# keeps its margins through unchanged.
$(ECO1_TOP)/8_route.odb: $(TOP)/final.odb flow/eco1.tcl flow/setup.tcl
	$(call layout_session,darkhan_mbx,$(ECO1_TOP),flow/eco1.tcl,$(ECO1_TOP)/9_eco1.log,$(TOP_ENV) CORNERS='SS FF' START=$(TOP)/final.odb)
	$(call constraints_matched,$(ECO1_TOP)/9_eco1.log)

$(ECO1_TOP)/final.odb: $(ECO1_TOP)/8_route.odb flow/eco.tcl
	$(call layout_session,darkhan_mbx,$(ECO1_TOP),flow/eco.tcl,$(ECO1_TOP)/9_eco.log,$(TOP_ENV) CORNERS='SS FF')
	$(call constraints_matched,$(ECO1_TOP)/9_eco.log)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.odb flow/gds.py $(PORT)/final.gds
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM) -rd design=darkhan_mbx \
	    -rd def_file=$(ECO1_TOP)/final.def -rd out=$@ \
	    -rd lefs='$(CELL_LEFS) $(TOP_LEFS)' -rd layouts='$(CELL_GDS) $(PORT)/final.gds' \
	    > $(ECO1_TOP)/9_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/9_gds.log; exit 1; }

$(ECO1_TOP)/routed.png: $(ECO1_TOP)/final.odb flow/picture.tcl
	$(call picture,darkhan_mbx_eco1,final,routed.png)

.PRECIOUS: $(ECO1_TOP)/8_route.odb $(ECO1_TOP)/final.odb

eco1-layout: $(ECO1_TOP)/final.gds $(ECO1_TOP)/routed.png $(ECO1_TOP)/1_synth.v

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------
# Its own checks read the ECO layout beside the released partition, and
# write their reports and any row of a miss into a folder of their own, so
# the released top's reports stay as they are.
ECO1_CHECKS := $(BUILD)/eco1_checks

.PHONY: signoff-eco1 signoff-eco1-checks

signoff-eco1: eco1-layout
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/darkhan_mbx_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/darkhan_mbx_eco1 \
	    > $(SIGNOFF_OUT)/darkhan_mbx_eco1.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_OUT)/darkhan_mbx_eco1.log; \
	$(MAKE) --no-print-directory signoff-eco1-checks || status=1; \
	$(MAKE) --no-print-directory eco1-random > $(SIGNOFF_OUT)/darkhan_mbx_eco1_random.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_OUT)/darkhan_mbx_eco1_random.log; \
	exit $$status

signoff-eco1-checks:
	mkdir -p $(ECO1_CHECKS)
	test -f $(ECO1_CHECKS)/pending || cp signoff/pending $(ECO1_CHECKS)/pending
	$(MAKE) --no-print-directory signoff-checks BUILD=$(ECO1_CHECKS) PORT_DIR=$(PORT) TOP_DIR=$(ECO1_TOP) \
	    CHECK_PENDING=$(ECO1_CHECKS)/pending POWER_PENDING=$(ECO1_CHECKS)/pending \
	    RESET_CHECK_ARGS='$(foreach file,$(ECO1_CHANGED),--replace $(file)=$(ECO1)/$(file))'
