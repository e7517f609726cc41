# ============================================================================
# darkhan_mbx_drive.sdc : top constraints, drive mode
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

# Drive legs: the core root runs on core_pll, so its core_aon leg is off.
set_case_analysis 0 [leg_enable u_core_root core_aon]
foreach port {0 1 2 3 4 5 6 7} {
    # Drive legs: each port root runs on its 10G clock, so the 1G leg is off.
    set_case_analysis 0 [leg_enable u_port_root$port eth1g_clk_$port]
}

set core_clock_name core_pll
set aon_clock_name  core_aon
set pcie_clock_name pcie_clk
foreach port {0 1 2 3 4 5 6 7} {
    set stream_clock_name($port) eth10g_clk_$port
}
source constraints/darkhan_mbx_ports.sdc


set crossing_pairs {{core_pll core_aon} {core_pll pcie_clk} {core_aon pcie_clk}}
foreach port {0 1 2 3 4 5 6 7} {
    lappend crossing_pairs [list core_pll eth10g_clk_$port] [list core_aon eth10g_clk_$port] \
        [list core_aon eth1g_clk_$port] [list eth10g_clk_$port eth1g_clk_$port]
}
# Busy flags cross between every root's functional legs and its scan leg.
foreach source [lsearch -all -inline -not $clocks scan_clk] {
    lappend crossing_pairs [list scan_clk $source]
}
source constraints/darkhan_mbx_crossings.sdc
source constraints/darkhan_mbx_drivers.sdc
