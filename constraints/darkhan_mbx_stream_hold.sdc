# ============================================================================
# darkhan_mbx_stream_hold.sdc : flow hold pads at the port streams
# ============================================================================

# Ready outputs
set ready_hold_pad 360
foreach port {0 1 2 3 4 5 6 7} {
    set clock [at_mean_arrival $stream_clock_name($port)]
    set_output_delay {*}$clock -min [expr {-$ready_hold_pad}] [get_ports rx${port}_tready]
}

# Stream inputs
# Sign-off read hold at rx5_tdata[29] in drive FF 6 ps worse than the flow's
# routed figure on the layout of 38096c7 (-1.0 ps), so the flow keeps 15 ps
# more at the inputs into the partitions.
set input_hold_pad 15
foreach port {0 1 2 3 4 5 6 7} {
    set clock [at_mean_arrival $stream_clock_name($port)]
    set inputs [get_ports "rx${port}_tdata* rx${port}_tkeep* rx${port}_tvalid rx${port}_tlast rx${port}_tuser"]
    set_input_delay {*}$clock -min [expr {-$input_hold_pad}] $inputs
}
