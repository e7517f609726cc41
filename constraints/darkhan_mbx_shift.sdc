# ============================================================================
# darkhan_mbx_shift.sdc : top constraints, scan shift
# ============================================================================

# Every root passes scan_clk. The functional clocks keep running on the
# roots' own synchronizers and the clock watch, so they are created too.

set clocks {scan_clk core_pll core_aon pcie_clk}
foreach port {0 1 2 3 4 5 6 7} {
    lappend clocks eth10g_clk_$port eth1g_clk_$port
}
source constraints/darkhan_mbx_clocks.sdc

# Shift legs: the core root passes scan_clk, so both functional legs are off.
set_case_analysis 0 [leg_enable u_core_root core_pll]
# Shift legs: the core root passes scan_clk, so both functional legs are off.
set_case_analysis 0 [leg_enable u_core_root core_aon]
# Shift legs: the register root passes scan_clk, so its core_aon leg is off.
set_case_analysis 0 [leg_enable u_aon_root core_aon]
# Shift legs: the PCIe root passes scan_clk, so its pcie_clk leg is off.
set_case_analysis 0 [leg_enable u_pcie_root pcie_clk]
foreach port {0 1 2 3 4 5 6 7} {
    # Shift legs: each port root passes scan_clk, so its 10G leg is off.
    set_case_analysis 0 [leg_enable u_port_root$port eth10g_clk_$port]
    # Shift legs: each port root passes scan_clk, so its 1G leg is off.
    set_case_analysis 0 [leg_enable u_port_root$port eth1g_clk_$port]
}

# Shift: the scan flops take their SI input. The enable is held on their SE
# pins, not on the port, so that no clock gate's test enable is held at 1.
# The synthesized netlist has no scan flops yet.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables

    # With SE at 1 the scan flop's next state depends on SI alone (its
    # Liberty next_state reduces to !SI), so no shift data travels a path
    # that ends at D. The case analysis leaves the cell's unconditional D
    # checks in place.
    set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]
}

set core_clock_name scan_clk
set aon_clock_name  scan_clk
set pcie_clock_name scan_clk
foreach port {0 1 2 3 4 5 6 7} {
    set stream_clock_name($port) scan_clk
}
source constraints/darkhan_mbx_ports.sdc

set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0    [get_ports scan_en]

# The roots' own synchronizers and the clock watch exchange selects, busy
# flags and divider samples between scan_clk and the functional clocks, and
# between the two functional legs of each root.
set crossing_pairs {{scan_clk core_pll} {scan_clk core_aon} {scan_clk pcie_clk} {core_pll core_aon}}
foreach port {0 1 2 3 4 5 6 7} {
    lappend crossing_pairs [list scan_clk eth10g_clk_$port] [list scan_clk eth1g_clk_$port] \
        [list eth10g_clk_$port eth1g_clk_$port]
}
source constraints/darkhan_mbx_crossings.sdc
source constraints/darkhan_mbx_drivers.sdc
