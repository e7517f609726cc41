# ============================================================================
# eco_modes.tcl : hold ECO of one more mode on the routed database
# ============================================================================

# The flow's constraints hold the drive-mode legs, so the enables of the
# top's 1G legs and the scan legs are timed only in sessions of their own.
# The placement stage repairs them there on estimated wires; this stage
# repairs them again on the routed and extracted layout, one mode a session
# (as in hold_modes.tcl), before the drive-mode ECO.
#
# The port clock trunks carry a late derate, which covers sign-off's slower
# reading of them.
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

# Sign-off read port 7's 1G trunk 14% slower than this session at FF (185.9
# against 162.8 ps in r32), so the 1G and scan leg enables here take a trunk
# derate of 1.25 in place of the drive session's 1.15.
set_timing_derate -late 1.25 -cell_delay [get_cells -quiet clock_trunk_*]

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
