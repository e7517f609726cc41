# ============================================================================
# darkhan_mbx_ports.sdc : top port budgets and asynchronous inputs
# ============================================================================

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers, so this file
# follows the clocks, the mode's case analysis and the loads.
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port streams
# ----------------------------------------------------------------------------
# The MAC spends 55% of the port period outside, which leaves each stream 45%
# from the pin, as the specification's budget.
foreach port {0 1 2 3 4 5 6 7} {
    set clock  [at_mean_arrival $stream_clock_name($port)]
    set budget [expr {0.45 * [dict get $periods $stream_clock_name($port)]}]
    set inputs [get_ports "rx${port}_tdata* rx${port}_tkeep* rx${port}_tvalid rx${port}_tlast rx${port}_tuser"]
    set output [get_ports rx${port}_tready]

    set_input_delay  {*}$clock -max $budget $inputs
    set_input_delay  {*}$clock -min 0       $inputs
    set_output_delay {*}$clock -max $budget $output
    set_output_delay {*}$clock -min 0       $output
}

# rx_tready is also low while the port root does not pass the selected
# source's next edge. The select, scan_mode and the leg releases from the
# clock watch change only between frames, in a mode change or while that
# leg's clock is stopped, so their paths to rx_tready carry no budget. The
# leg that the mode does not select reaches rx_tready only through the
# select, so its clock has no path there either.
set_false_path -from [get_ports {port_clk_sel* scan_mode}] -to [get_ports rx*_tready]
foreach port {0 1 2 3 4 5 6 7} {
    foreach clock [list $aon_clock_name eth10g_clk_$port eth1g_clk_$port] {
        if {$clock ne $stream_clock_name($port) && [llength [get_clocks -quiet $clock]]} {
            set_false_path -from [get_clocks $clock] -to [get_ports rx${port}_tready]
        }
    }
}

# ----------------------------------------------------------------------------
# PCIe posted-write stream
# ----------------------------------------------------------------------------
set pcie_clock [at_mean_arrival $pcie_clock_name]

set_input_delay  {*}$pcie_clock -max 1000 [get_ports pcie_tx_ready]
set_input_delay  {*}$pcie_clock -min 0    [get_ports pcie_tx_ready]
set_output_delay {*}$pcie_clock -max 1000 [get_ports {pcie_tx_valid pcie_tx_data* pcie_tx_first pcie_tx_last pcie_tx_addr* pcie_tx_len* pcie_tx_kind*}]
set_output_delay {*}$pcie_clock -min 0    [get_ports {pcie_tx_valid pcie_tx_data* pcie_tx_first pcie_tx_last pcie_tx_addr* pcie_tx_len* pcie_tx_kind*}]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
# The flow names the register port's own reference register. The layout
# tool's search for the mean arrival of core_aon also finds core_pll
# registers behind the core root's held-off core_aon leg, and one of those,
# with no core_aon latency, made the reference.
if {[info exists aon_reference]} {
    set aon_clock [list -clock $aon_clock_name -reference_pin $aon_reference]
} else {
    set aon_clock [at_mean_arrival $aon_clock_name]
}

set_input_delay  {*}$aon_clock -max 1780 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$aon_clock -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$aon_clock -max 1780 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$aon_clock -min 0    [get_ports {reg_ack reg_err reg_rdata*}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Partition chains 0 and 1 run on the port clock and 2 and 3 on the core
# clock. The partition keeps half of the period behind its pins, and the top
# 10% for the wire to them, so 40% lies outside. Top chains 0 to 5 run on the
# core clock, 6 on the register clock and 7 on the PCIe clock.
set core_clock [at_mean_arrival $core_clock_name]
set core_period [dict get $periods $core_clock_name]

foreach port {0 1 2 3 4 5 6 7} {
    set clock [at_mean_arrival $stream_clock_name($port)]
    set share [expr {0.40 * [dict get $periods $stream_clock_name($port)]}]
    foreach bit [list [expr {4 * $port}] [expr {4 * $port + 1}]] {
        set_input_delay  {*}$clock -max $share [get_ports "scan_in_port\[$bit\]"]
        set_input_delay  {*}$clock -min 0      [get_ports "scan_in_port\[$bit\]"]
        set_output_delay {*}$clock -max $share [get_ports "scan_out_port\[$bit\]"]
        set_output_delay {*}$clock -min 0      [get_ports "scan_out_port\[$bit\]"]
    }
    set share [expr {0.40 * $core_period}]
    foreach bit [list [expr {4 * $port + 2}] [expr {4 * $port + 3}]] {
        set_input_delay  {*}$core_clock -max $share [get_ports "scan_in_port\[$bit\]"]
        set_input_delay  {*}$core_clock -min 0      [get_ports "scan_in_port\[$bit\]"]
        set_output_delay {*}$core_clock -max $share [get_ports "scan_out_port\[$bit\]"]
        set_output_delay {*}$core_clock -min 0      [get_ports "scan_out_port\[$bit\]"]
    }
}

foreach {bits clock_name} [list {0 1 2 3 4 5} $core_clock_name 6 $aon_clock_name 7 $pcie_clock_name] {
    set clock [at_mean_arrival $clock_name]
    set share [expr {0.50 * [dict get $periods $clock_name]}]
    foreach bit $bits {
        set_input_delay  {*}$clock -max $share [get_ports "scan_in_top\[$bit\]"]
        set_input_delay  {*}$clock -min 0      [get_ports "scan_in_top\[$bit\]"]
        set_output_delay {*}$clock -max $share [get_ports "scan_out_top\[$bit\]"]
        set_output_delay {*}$clock -min 0      [get_ports "scan_out_top\[$bit\]"]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Resets assert asynchronously, and clock selects and scan_mode change at any
# time while the roots resynchronize them in every leg, so none carries an
# input delay. The mode files hold scan_mode where it is static.
set asynchronous [get_ports {core_clk_sel port_clk_sel* scan_mode core_rst_n aon_rst_n pcie_rst_n port_rst_n_*}]

# Each asynchronous input reaches its synchronizers across the die within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from $asynchronous

# port_clk_sel also masks rx_tvalid on its way into the partition through
# the port root's select. It changes only between frames, and the root
# passes the new source's first edge no sooner than two of that source's
# cycles later, so the mask is held to one port period instead.
foreach port {0 1 2 3 4 5 6 7} {
    set_max_delay [dict get $periods $stream_clock_name($port)] -ignore_clock_latency \
        -from [get_ports "port_clk_sel\[$port\]"] -to [get_pins u_port$port/rx_tvalid]
}
# An asynchronous input has no hold relation with any clock.
set_false_path -hold -from $asynchronous
