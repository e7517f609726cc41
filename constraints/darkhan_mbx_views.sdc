# ============================================================================
# darkhan_mbx_views.sdc : top constraints for its timing views
# ============================================================================

# Drive-mode clocks, legs and budgets, without the input drivers, whose delay
# the view would otherwise carry into every arc.

set clocks {core_pll core_aon pcie_clk}
foreach port {0 1 2 3 4 5 6 7} {
    lappend clocks eth10g_clk_$port eth1g_clk_$port
}
source constraints/darkhan_mbx_clocks.sdc

# Functional mode: scan is held off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Functional mode: the scan clock is stopped.
set_case_analysis 0 [get_ports scan_clk]

# Drive legs: the core root runs on core_pll, so its core_aon leg is off.
set_case_analysis 0 [leg_enable u_core_root core_aon]
foreach port {0 1 2 3 4 5 6 7} {
    # Drive legs: each port root runs on its 10G clock, so the 1G leg is off.
    set_case_analysis 0 [leg_enable u_port_root$port eth1g_clk_$port]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set core_clock_name core_pll
set aon_clock_name  core_aon
set pcie_clock_name pcie_clk
foreach port {0 1 2 3 4 5 6 7} {
    set stream_clock_name($port) eth10g_clk_$port
}

# The register port is timed from its own request register, as in the flow,
# because the layout tool's search for the mean core_aon arrival also finds
# core_pll registers behind the held-off leg.
set aon_reference [lindex [get_pins -hierarchical {u_reg_block.request_we*/CLK}] 0]
source constraints/darkhan_mbx_ports.sdc

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
set crossing_pairs {{core_pll core_aon} {core_pll pcie_clk} {core_aon pcie_clk}}
foreach port {0 1 2 3 4 5 6 7} {
    lappend crossing_pairs [list core_pll eth10g_clk_$port] [list core_aon eth10g_clk_$port] \
        [list core_aon eth1g_clk_$port] [list eth10g_clk_$port eth1g_clk_$port]
}
source constraints/darkhan_mbx_crossings.sdc

# The chip derates the block's arcs with its own cells, so none are built in.
unset_timing_derate
