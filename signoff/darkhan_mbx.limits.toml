# darkhan_mbx: limits from the block implementation specification
# Top level. Partitions (mbx_port) are hardened blocks with their own limits.

kind = "block"
kit  = "asap7"

# Planned top-level cells, partitions excluded. The top holds 17,312
# registers, more than the first 16,000-cell estimate alone, so the plan
# takes the top as built after the long-message change: 58,209 cells, of
# which 10,151 are inverters behind the QN-only scan flops. Sign-off allows
# 1.5 times this figure for synthesis settings.
cells = 58000

[limits]
# Static IR drop: 3% per rail in all, 2.5% at the top and 0.5% inside a partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# ---------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["core_pll*"]
modes          = ["drive", "parked"]
period_ns      = 1.1111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = ["core_aon*"]
modes          = ["drive", "parked"]
period_ns      = 4.4444
uncertainty_ns = [0.010, 0.133]

[[timing.clock]]
name           = ["eth10g_clk*"]
modes          = ["drive", "parked"]
period_ns      = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name           = ["eth1g_clk*"]
modes          = ["drive", "parked"]
period_ns      = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name           = ["pcie_clk*"]
modes          = ["drive", "parked"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ---------------------------------------------------------------------------
# Port budgets in the functional modes
# ---------------------------------------------------------------------------
# Port streams: 45% of the port clock period (1.44 ns in drive, 3.6 ns in parked)
[[timing.port]]
name       = ["rx*"]
modes      = ["drive", "parked"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# PCIe posted-write stream
[[timing.port]]
name      = ["pcie_tx_*"]
modes     = ["drive", "parked"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Register port, on core_aon
[[timing.port]]
name      = ["reg_*"]
modes     = ["drive", "parked"]
input_ns  = [0.0, 1.78]
output_ns = [0.0, 1.78]

# Drivers and loads of every port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Macro power for the IR-drop analysis
# ---------------------------------------------------------------------------
[power]
macro_mw.fakeram_256x128    = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 1.5

# ---------------------------------------------------------------------------
# Throughput, from the FIGURE lines of the sustained workload run
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_ingress_gbps"
min    = 80.0

[[goal]]
figure = "bench_lost_messages"
max    = 0

[[goal]]
figure = "bench_pcie_write_gaps"
max    = 0

# ---------------------------------------------------------------------------
# Outline at RTL freeze: two rows of four partitions at their 58% outline,
# the ring spine between them, the west and east strips, and the channels
# between partitions at their 12 um maximum (576.2 um + 6 um, by 268.4 um)
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 156300
