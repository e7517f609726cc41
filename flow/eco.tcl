# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

# The last setup misses are mended on the routed layout, with the extracted
# parasitics of the routed nets. Sign-off extracts afresh and read the top
# of the first build of 0574315 22 ps worse than this flow's extraction on
# its worst path (u_port7/cfg_ack to u_reg_block.resp_rdata[3], -23.9 ps
# here, -46.1 ps there), so the repair keeps a margin beyond that.
#
# Up to three rounds of repair, each on the extraction of the round before
# (eco_round below). A layout that already keeps the margin passes through
# unchanged.

source flow/setup.tcl
load_stage 8_route
read_clocked_constraints
read_spef $build/8_route.spef

set setup_margin 25.0
set hold_margin  5.0

report_slack "routed, before ECO"

# Worst slack in ps over the loaded corners, for one side.
proc worst_ps {side} {
    expr {[sta::worst_slack_cmd $side] * 1e12}
}

# Every instance's master, place and orientation, and every net's pins.
proc layout_keys {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}


# Fill, placed before routing as in route.tcl.
proc place_fill {} {
    set fill_cells {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement
}

# One round: fillers out, incremental global route opened, design and
# timing repair, legalisation of the new, moved and resized cells only,
# fillers back, the wires of every net whose pins changed or moved
# destroyed, global route closed, detailed route, extraction read back.
proc eco_round {round} {
    global build level platform setup_margin hold_margin
    set block [ord::get_db_block]
    remove_fillers
    lassign [layout_keys] cells_before nets_before
    global_route -start_incremental

    # The repair spends more (rebuilt logic, the clock tree) only on a
    # miss under 4% of the period, so it closes to zero first, then to
    # the margin. Hold is repaired only where that broke it.
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -setup -setup_margin $setup_margin
    if {[worst_ps min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {$level eq "darkhan_mbx"} {
        buffer_bare_inputs
    }

    # Every cell that the edits left as it was is locked for legalisation.
    lassign [layout_keys] cells_after nets_after
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    place_fill

    # Nets whose pins changed, moved or were resized lose their wires.
    lassign [layout_keys] cells_after nets_after
    set changed {}
    dict for {name pins} $nets_after {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                set inst [lindex $pin 0]
                if {![dict exists $cells_before $inst] || [dict get $cells_before $inst] ne [dict get $cells_after $inst]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend changed $name
        }
    }
    set cells_changed 0
    dict for {name key} $cells_after {
        if {![string match *FILL* [lindex $key 0]] && ![string match DECAP* [lindex $key 0]]
            && (![dict exists $cells_before $name] || [dict get $cells_before $name] ne $key)} {
            incr cells_changed
        }
    }
    puts "eco: round $round: [llength $changed] nets rerouted, $cells_changed cells new, moved or resized"
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -verbose

    set report $build/9_eco_drc_$round.rpt
    detailed_route -output_drc $report -verbose 1
    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [route_markers $report] markers nets
        puts "eco round $round route pass $pass: $markers markers on [llength $nets] signal nets"
        if {$markers == 0 || ![llength $nets]} break
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -verbose 1
    }
    lassign [route_markers $report] markers nets
    if {$markers > 0} {
        error "$markers router violations remain after ECO round $round ($report)"
    }

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/9_eco_$round.spef
    read_spef $build/9_eco_$round.spef
    report_slack "after ECO round $round"
    puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $round [worst_ps max] [worst_ps min]]
    return 1
}

puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_ps max] [worst_ps min]]

# Up to three rounds of repair, each on the extraction of the round before.
set round 0
while {$round < 3 && ([worst_ps max] < $setup_margin || [worst_ps min] < 0)} {
    eco_round [incr round]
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
