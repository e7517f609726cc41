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
