# ============================================================================
# darkhan_mbx_ready_hold.sdc : flow hold pad at the stream ready outputs
# ============================================================================

set ready_hold_pad 360
foreach port {0 1 2 3 4 5 6 7} {
    set clock [at_mean_arrival $stream_clock_name($port)]
    set_output_delay {*}$clock -min [expr {-$ready_hold_pad}] [get_ports rx${port}_tready]
}
