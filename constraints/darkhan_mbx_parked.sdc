# ============================================================================
# darkhan_mbx_parked.sdc : top constraints, parked mode
# ============================================================================

set clocks {core_pll core_aon pcie_clk scan_clk}
foreach port {0 1 2 3 4 5 6 7} {
    lappend clocks eth10g_clk_$port eth1g_clk_$port
}
source constraints/darkhan_mbx_clocks.sdc

# Functional mode: scan is held off, and scan_mode at 0 closes every root's
# scan gate. scan_clk is still created, for the roots' scan-leg
# synchronizers that run on it, and it reaches no root output.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Parked legs: the core root runs on core_aon, so its core_pll leg is off.
set_case_analysis 0 [leg_enable u_core_root core_pll]
foreach port {0 1 2 3 4 5 6 7} {
    # Parked legs: each port root runs on its 1G clock, so the 10G leg is off.
    set_case_analysis 0 [leg_enable u_port_root$port eth10g_clk_$port]
}

set core_clock_name core_aon
set aon_clock_name  core_aon
set pcie_clock_name pcie_clk
foreach port {0 1 2 3 4 5 6 7} {
    set stream_clock_name($port) eth1g_clk_$port
}
source constraints/darkhan_mbx_ports.sdc


set crossing_pairs {{core_aon core_pll} {core_aon pcie_clk}}
foreach port {0 1 2 3 4 5 6 7} {
    lappend crossing_pairs [list core_aon eth10g_clk_$port] [list core_aon eth1g_clk_$port] \
        [list eth10g_clk_$port eth1g_clk_$port]
}
# Busy flags cross between every root's functional legs and its scan leg.
foreach source [lsearch -all -inline -not $clocks scan_clk] {
    lappend crossing_pairs [list scan_clk $source]
}
source constraints/darkhan_mbx_crossings.sdc
source constraints/darkhan_mbx_drivers.sdc
