# ============================================================================
# eco_round.tcl : one round of repair on a routed database
# ============================================================================

# Shared by the timing ECO stages. A round takes the fillers out, opens an
# incremental global route, runs the repairs that the stage names, legalises
# the new, moved and resized cells only, puts the fillers back, destroys the
# wires of every net whose pins changed or moved, closes the global route,
# routes in detail and reads the extraction back.

# Each root's enable flops hang on the tap by the clock pin, up to 250 ps
# ahead of the leg gate at the end of the port clock's trunk, so the gate's
# enable check carries that whole unshared clock path. On the routed top of
# r29 sign-off read the enable of port root 7's 1G leg gate in parked FF at
# -1.1 ps, where this flow read +10.4 ps: sign-off's delays along that trunk
# came to 175.4 ps against this flow's 163.2 ps (7.5% more), while the
# tap's path to the enable flop differed by under 2 ps. The ECO sessions
# therefore give the trunk buffers a late derate 10% above the constraints'
# own, so that hold repair pads the enables by the trunk's share. Paths
# whose launch and capture both come over a trunk lose the derate again to
# the common path's pessimism removal, so only the enables and the few
# other paths from the taps into a gated domain see it. The partition has
# no trunk.
proc derate_trunks {} {
    set trunk_cells [get_cells -quiet clock_trunk_*]
    if {[llength $trunk_cells]} {
        set_timing_derate -late 1.15 -cell_delay $trunk_cells
    }
}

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

# One round, named by its tag (such as 9_eco_1), with the repairs of the
# procedure that the stage passes.
proc eco_round {tag repairs} {
    global build level platform
    set block [ord::get_db_block]
    remove_fillers
    lassign [layout_keys] cells_before nets_before
    global_route -start_incremental

    $repairs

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
    puts "eco: $tag: [llength $changed] nets rerouted, $cells_changed cells new, moved or resized"
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -verbose

    set report $build/${tag}_drc.rpt
    detailed_route -output_drc $report -verbose 1
    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [route_markers $report] markers nets
        puts "eco $tag route pass $pass: $markers markers on [llength $nets] signal nets"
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
        error "$markers router violations remain after ECO $tag ($report)"
    }

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$tag.spef
    read_spef $build/$tag.spef
    report_slack "after ECO $tag"
    puts [format "eco: %s, setup %.1f ps, hold %.1f ps" $tag [worst_ps max] [worst_ps min]]
    return 1
}
