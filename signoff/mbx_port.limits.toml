# mbx_port: limits from the block implementation specification
# Port partition, hardened once and placed eight times at the top.

kind = "block"
kit  = "asap7"

# Planned partition cells: twice the 23,000-cell estimate
cells = 46000

[limits]
# Static IR drop: 0.5% of the 3% per rail is spent inside the partition
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# ---------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
# ---------------------------------------------------------------------------
# Core clock at the partition pin: core_pll in drive, core_aon in parked
[[timing.clock]]
name           = ["core_clk*"]
modes          = ["drive"]
period_ns      = 1.1111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = ["core_clk*"]
modes          = ["parked"]
period_ns      = 4.4444
uncertainty_ns = [0.010, 0.133]

[[timing.clock]]
name           = ["core_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Port clock at the partition pin: eth10g_clk_p in drive, eth1g_clk_p in parked
[[timing.clock]]
name           = ["port_clk*"]
modes          = ["drive"]
period_ns      = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name           = ["port_clk*"]
modes          = ["parked"]
period_ns      = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name           = ["port_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan clock, where the shift SDC names the clock at both pins after its source
[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]
optional       = true

# ---------------------------------------------------------------------------
# Outline at RTL freeze: the partition's cells at the 58% starting
# utilization (121.6 x 67.0 um), with about 1% for row and track rounding
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 8250
