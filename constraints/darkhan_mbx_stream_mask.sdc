# ============================================================================
# darkhan_mbx_stream_mask.sdc : unbounded paths through the rx_tvalid mask
# ============================================================================

# rx_tvalid is masked by the port root's selected leg on its way into the
# partition. The MAC holds rx_tvalid low between frames, when port_clk_sel
# changes, and a leg release changes only while that leg's clock is
# stopped, so neither needs a bound through the mask. The mode files keep
# the asynchronous inputs' and the crossings' bounds, which end at the
# partition pins in the top's own view. Where the partitions are read
# flat, those bounds would run on to the stream registers inside, so the
# flow and the flat timing check read this file as well.
set_false_path -from [get_ports {port_clk_sel* scan_mode}] -through [get_pins u_port*/rx_tvalid]
set_false_path -from [get_clocks core_aon] -through [get_pins u_port*/rx_tvalid]
