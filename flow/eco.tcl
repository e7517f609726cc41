# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

# The last setup misses are mended on the routed layout, with the extracted
# parasitics of the routed nets. Sign-off extracts afresh and read the top
# of the first build of 0574315 22 ps worse than this flow's extraction on
# its worst path (u_port7/cfg_ack to u_reg_block.resp_rdata[3], -23.9 ps
# here, -46.1 ps there), so the repair keeps a margin beyond that.
#
# The port clock trunks carry the late derate of derate_trunks
# (eco_round.tcl), so that hold repair pads the leg gates' enables by
# sign-off's slower reading of the trunks.
#
# Up to three rounds of repair, each on the extraction of the round before
# (eco_round.tcl). A layout that already keeps the margin passes through
# unchanged.

source flow/setup.tcl
# The top comes from the hold ECO of its other modes (eco_modes.tcl), the
# partition straight from routing.
set from [expr {[info exists env(FROM)] ? $env(FROM) : "8_route"}]
load_stage $from
read_clocked_constraints
read_spef $build/$from.spef

set setup_margin 25.0
set hold_margin  5.0

source flow/eco_round.tcl
derate_trunks

report_slack "routed, before ECO"

# The drive-mode repairs of a round. The repair spends more (rebuilt logic,
# the clock tree) only on a miss under 4% of the period, so it closes to
# zero first, then to the margin. Hold is repaired only where that broke it.
proc drive_repairs {} {
    global level setup_margin hold_margin
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -setup -setup_margin $setup_margin
    if {[worst_ps min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {$level eq "darkhan_mbx"} {
        buffer_bare_inputs
    }
}

puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_ps max] [worst_ps min]]

# Up to three rounds of repair, each on the extraction of the round before.
set round 0
while {$round < 3 && ([worst_ps max] < $setup_margin || [worst_ps min] < 0)} {
    eco_round 9_eco_[incr round] drive_repairs
}
if {$round == 0} {
    puts "eco: margins kept, layout unchanged"
} else {
    set antenna_faults [check_antennas -report_file $build/9_eco_antenna.rpt]
    puts "antenna violations $antenna_faults"
}

save_stage final
write_verilog $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_latency -digits 1
report_clock_skew -digits 1
report_slack "routed, extracted, after ECO"
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_ps max] [worst_ps min]]
