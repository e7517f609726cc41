# ============================================================================
# hold_modes.tcl : hold repair against one more mode's constraints
# ============================================================================

source flow/setup.tcl
set mode $env(MODE)
load_stage $env(FROM)

# A session reads one mode. The layout tool cannot drop constraints once
# read, and the legs that one mode holds off are those that another runs.
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "$mode, before repair"

# The top's ports keep 15 ps more for hold in shift. Their budgets count
# from the mean arrival of scan_clk, which this session takes over the top's
# own registers, while timing of the whole chip also counts the partitions'
# flops, which arrive later. With the ports' usual margin, flat timing of
# the routed top of 2ef2085 missed hold at FF by 1.7 ps on nine pcie_tx_data
# outputs.
if {$level eq "darkhan_mbx" && $mode eq "shift"} {
    set reference [at_mean_arrival scan_clk]
    set inputs  [get_ports {rx*_tdata* rx*_tkeep* rx*_tvalid rx*_tlast rx*_tuser pcie_tx_ready
        reg_req reg_we reg_addr* reg_wdata* scan_in_* scan_en}]
    set outputs [get_ports {rx*_tready pcie_tx_valid pcie_tx_data* pcie_tx_first pcie_tx_last
        pcie_tx_addr* pcie_tx_len* pcie_tx_kind* reg_ack reg_err reg_rdata* scan_out_*}]
    set_input_delay  {*}$reference -min -15 -add_delay $inputs
    set_output_delay {*}$reference -min -15 -add_delay $outputs
}

# The stream ready outputs get the flow's hold pad in parked mode as in the
# flow's own constraints.
if {$level eq "darkhan_mbx" && $mode eq "parked"} {
    foreach port {0 1 2 3 4 5 6 7} {
        set stream_clock_name($port) eth1g_clk_$port
    }
    source constraints/darkhan_mbx_stream_hold.sdc
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Setup in this mode is left to the repair's own guard. Drive mode has the
# shortest periods and is repaired again at global route.
repair_timing -hold -hold_margin 10
if {$level eq "darkhan_mbx"} {
    buffer_bare_inputs
}
detailed_placement
check_placement

estimate_parasitics -placement
report_slack "$mode, after repair"

save_stage $env(TO)
