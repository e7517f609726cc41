# ============================================================================
# darkhan_mbx_crossings.sdc : bounds on paths between asynchronous clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Clock pairs
# ----------------------------------------------------------------------------
# The mode file names the pairs of clocks that exchange data. Every such path
# ends in a synchronizer, a Gray-coded pointer's synchronizer, a word held
# stable until its pointer is seen, a reset synchronizer or a leg release, so
# it is held to the shorter of the two periods, and its hold check, which has
# no meaning between asynchronous clocks, is dropped.

foreach pair $crossing_pairs {
    foreach {launch capture} [list {*}$pair [lindex $pair 1] [lindex $pair 0]] {
        set bound [expr {min([dict get $periods $launch], [dict get $periods $capture])}]
        # Synchronized crossing, bounded to the shorter period of its two clocks.
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # Asynchronous clocks have no hold relation.
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# ----------------------------------------------------------------------------
# Leg releases
# ----------------------------------------------------------------------------
# The clock watch releases a leg from a flop on the register clock. The
# release reaches the AND behind the leg's gate and changes only while the
# leg's clock is stopped, so the AND's inferred gating check, which has no
# meaning across the two clocks, is taken off and the release is held to
# one core cycle instead.
set release_pins {}
foreach root [concat u_core_root u_aon_root u_pcie_root [lmap port {0 1 2 3 4 5 6 7} { set root u_port_root$port }]] {
    lappend release_pins {*}[leg_release_pins $root]
}
# A leg release changes only while its clock is stopped or switched off.
set_disable_inferred_clock_gating $release_pins
# The release reaches the leg's AND within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $aon_clock_name] -to $release_pins
