# ============================================================================
# darkhan_mbx_flow.sdc : top constraints for the layout flow
# ============================================================================

# Drive-mode clocks and legs with scan_en and scan_mode free, so that both
# shift and functional paths get repaired.

set clocks {core_pll core_aon pcie_clk scan_clk}
foreach port {0 1 2 3 4 5 6 7} {
    lappend clocks eth10g_clk_$port eth1g_clk_$port
}
source constraints/darkhan_mbx_clocks.sdc

# scan_clk is created so that the tree builder buffers its net to the roots'
# scan legs as a clock. A root passes either scan_clk or a functional clock,
# never both.
set_clock_groups -logically_exclusive -group scan_clk -group [lsearch -all -inline -not $clocks scan_clk]

# On scan_clk only the shift matters, in which SE at 1 deselects every scan
# flop's D pin (as in the shift mode's constraints). Without this cut, hold
# repair would buffer every functional crossing for scan_clk.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]
if {[llength $scan_data_pins]} {
    set_false_path -from [get_clocks scan_clk] -to $scan_data_pins
}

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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set aon_reference [lindex [get_pins -hierarchical {u_reg_block.request_we*/CLK}] 0]
}
source constraints/darkhan_mbx_ports.sdc

# The port roots' enable flops reach rx_tready from ahead of the port trees,
# while the stream budget counts from the partitions' registers, which this
# view cannot see. Hold at rx_tready is therefore padded by the partitions'
# own insertion from the root (about 340 ps at SS) and 20 ps of margin. The
# stream inputs keep 15 ps of hold more than the sign-off's constraints.
source constraints/darkhan_mbx_stream_hold.sdc
source constraints/darkhan_mbx_stream_mask.sdc

# scan_en is quasi-static in functional timing; it reaches every scan enable
# and clock gate test pin within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
# scan_en changes only between shift and capture, so it has no hold relation.
set_false_path -hold -from [get_ports scan_en]

# Synthesis does not stop a clock at a gate held off, so there the 1G clocks
# still reach the partitions and meet the core clock; those pairs are bounded
# too.
set crossing_pairs {{core_pll core_aon} {core_pll pcie_clk} {core_aon pcie_clk}}
foreach port {0 1 2 3 4 5 6 7} {
    lappend crossing_pairs [list core_pll eth10g_clk_$port] [list core_aon eth10g_clk_$port] \
        [list core_aon eth1g_clk_$port] [list eth10g_clk_$port eth1g_clk_$port] \
        [list core_pll eth1g_clk_$port]
}
source constraints/darkhan_mbx_crossings.sdc
source constraints/darkhan_mbx_drivers.sdc
