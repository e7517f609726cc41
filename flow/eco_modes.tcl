# ============================================================================
# eco_modes.tcl : hold ECO of one more mode on the routed database
# ============================================================================

# The flow's constraints hold the drive-mode legs, so the enables of the
# top's 1G legs and the scan legs are timed only in sessions of their own.
# The placement stage repairs them there on estimated wires; this stage
# repairs them again on the routed and extracted layout, one mode a session
# (as in hold_modes.tcl), before the drive-mode ECO.
#
# Each root's enable flops hang on the tap by the clock pin, up to 250 ps
# ahead of the leg gate at the trunk's end, so the gate's enable check
# carries that whole unshared clock path. On the routed top of r29 sign-off
# read the enable of port root 7's 1G leg gate in parked FF at -1.1 ps,
# where this flow read +10.4 ps: sign-off's delays along that trunk came to
# 175.4 ps against this flow's 163.2 ps (7.5% more), while the tap's path
# to the enable flop differed by under 2 ps. In these sessions the trunk
# buffers therefore carry a late derate 10% above the constraints' own, so
# that the repair pads the enables by the trunk's share. Paths whose launch
# and capture both come over a trunk lose the derate again to the common
# path's pessimism removal, so only the enables and the few other paths
# from the taps into a gated domain see it.
#
# A layout that keeps the margin in this mode passes through unchanged.

source flow/setup.tcl
source flow/eco_round.tcl
set mode $env(MODE)
set from $env(FROM)
set to   $env(TO)
load_stage $from

set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
read_spef $build/$from.spef

# The margin of the drive-mode ECO.
set hold_margin 5.0
set trunk_cells [get_cells -quiet clock_trunk_*]
if {[llength $trunk_cells]} {
    set_timing_derate -late 1.15 -cell_delay $trunk_cells
}

# The mode's own constraints stand without the flow's stream hold pad of
# the placement stage: that pad stands for the partitions' insertion, which
# the inputs' buffers of the placement stage already carry, and its 15 ps of
# stream margin would come on top of this stage's margin.

report_slack "$mode, routed, before ECO"
puts [format "eco %s: before, setup %.1f ps, hold %.1f ps" $mode [worst_ps max] [worst_ps min]]

# Hold alone; setup in this mode is left to the repair's own guard, and the
# drive-mode ECO after this stage mends setup at the shortest periods.
proc mode_repairs {} {
    global level hold_margin
    repair_timing -hold -hold_margin $hold_margin
    if {$level eq "darkhan_mbx"} {
        buffer_bare_inputs
    }
}

if {[worst_ps min] < $hold_margin} {
    eco_round ${to} mode_repairs
    set antenna_faults [check_antennas -report_file $build/${to}_antenna.rpt]
    puts "antenna violations $antenna_faults"
} else {
    puts "eco $mode: margin kept, layout unchanged"
    file copy -force $build/$from.spef $build/$to.spef
}
puts [format "eco %s: after, setup %.1f ps, hold %.1f ps" $mode [worst_ps max] [worst_ps min]]
save_stage $to
