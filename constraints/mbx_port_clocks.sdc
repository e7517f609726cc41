# ============================================================================
# mbx_port_clocks.sdc : partition clocks, uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold  10                           [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Port clock
# ----------------------------------------------------------------------------
create_clock -name port_clk -period $port_period [get_ports port_clk]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks port_clk]
set_clock_uncertainty -hold  10                           [get_clocks port_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
