# ============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ============================================================================

source flow/setup.tcl
load_stage 5_place
read_flow_constraints

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clock wires are priced as M5, where the trees' upper levels are routed.
# The platform's clock estimate (51 ohm/um) is nearly three times M5's and
# would size the trees for far more delay than they have.
set_wire_rc -clock -layer M5

# LVT buffers give the shortest insertion short of SLVT, whose share of
# cells the specification limits. The partition's port clock drives 9,674
# sinks, most of them behind 113 gates of about 85 flops each, so its tree
# takes the two largest buffers alone and 40 sinks a leaf, which saves a
# level on most paths. The top's core tree spans the die to the east strip,
# and BUFx4 stages there cost about 40 ps each, so its list starts at
# BUFx6f and adds BUFx16f for the long branches.
set clock_buffers [dict get {
    mbx_port    {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    darkhan_mbx {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
} $level]
set cluster_size [dict get {mbx_port 40 darkhan_mbx 24} $level]
set clock_skew   [dict get {mbx_port 50 darkhan_mbx 80} $level]

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter 40 -max_skew $clock_skew

# At the top, the nets from the west clock pins to the port roots are
# rebuilt as trunks, and only their tap nets get a tree. The taps hold the
# roots' synchronizers and the clock watch's dividers, which need no balance
# against the partitions behind the root gates.
if {$level eq "darkhan_mbx"} {
    source flow/darkhan_mbx_clock.tcl
    build_clock_trunks
    estimate_parasitics -placement
    if {[llength $tap_nets]} {
        clock_tree_synthesis -clk_nets $tap_nets -no_insertion_delay -buf_list $clock_buffers \
            -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size $cluster_size -sink_clustering_max_diameter 40
    }
}
if {$level eq "darkhan_mbx"} {
    speed_core_clock_head
}
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
read_clocked_constraints
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
report_slack "after the tree"

# ----------------------------------------------------------------------------
# Timing repair, slow and fast corners together
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand, since timing of the whole chip reads hold inside
# a partition a few ps worse than the partition alone. At the top, setup
# keeps 40 ps and hold 15 ps, because routing took about 27 ps of setup
# and 10 ps of hold from the figures at the tree.
set setup_margin [dict get {mbx_port 0 darkhan_mbx 40} $level]
set hold_margin  [dict get {mbx_port 10 darkhan_mbx 15} $level]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$level eq "darkhan_mbx"} {
    buffer_bare_inputs
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -digits 1
report_slack "after repair"

save_stage 6_cts
if {$level eq "darkhan_mbx"} {
    report_port_clock_segments
}
