# ============================================================================
# setup.tcl : libraries and settings shared by every stage
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set level    $env(LEVEL)
set build    $env(BUILD)
set corner   [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
set corners  [expr {[info exists env(CORNERS)] ? $env(CORNERS) : $corner}]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------
# The top also takes SLVT, for the head of its core clock tree alone.
set flavours [dict get {mbx_port {RVT LVT} darkhan_mbx {RVT LVT SLVT}} $level]

set tech_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
if {"SLVT" in $flavours} {
    lappend tech_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set macro_lefs [expr {[info exists env(MACRO_LEFS)] ? $env(MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists env(MACRO_LIBS)] ? $env(MACRO_LIBS) : ""}]

# RVT first, as in synthesis. Repair after the tree sees the slow and the
# fast corner together. A macro view named for the slow corner is swapped
# for the same view of the other corner where one exists; the SRAMs have a
# single view, which serves both.
proc corner_view {lib corner} {
    set view [string map [list _SS. _$corner.] $lib]
    expr {[file exists $view] ? $view : $lib}
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach vt $flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach lib $macro_libs {
        read_liberty {*}$scope [corner_view $lib $view_corner]
    }
}

# ----------------------------------------------------------------------------
# Cells kept out of repair and placement
# ----------------------------------------------------------------------------
set barred_cells {DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}
if {"SLVT" in $flavours} {
    lappend barred_cells *_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------
proc load_stage {name} {
    read_db $::build/$name.odb
    source $::platform/setRC.tcl
    set_dont_use $::barred_cells
}

proc save_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

proc read_flow_constraints {} {
    read_sdc $::env(FLOW_SDC)
}

# Port budgets follow the tree: with the flag set, the constraints count
# them from the registers' mean clock arrival.
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Timing repair can take a port's own buffer away: in placement it
# rebuffered port_clk_sel[4] beside a direct load, and the repair after the
# tree removed the rest. After each repair, every data input that meets a
# cell other than a buffer gets a buffer of its own again, by its pin.
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![string match BUF* [$master getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name input_restored -net_name input_restored]
        set_dont_touch $buffer
        puts "input buffer restored at [$bterm getName]"
    }
}

# Setup and hold by clock, at each corner loaded.
proc report_slack {title} {
    puts "---- $title"
    foreach view_corner $::corners {
        set scope [expr {[llength $::corners] > 1 ? [list -corner $view_corner] : {}}]
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set line [format "%-4s %-12s" $view_corner $clock]
            foreach {side label} {max setup min hold} {
                set paths [find_timing_paths {*}$scope -path_delay $side -group_path_count 1 \
                    -sort_by_slack -to [all_registers -clock $clock -data_pins]]
                set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "-"}]
                append line [format "  %s %8s" $label $slack]
            }
            puts $line
        }
    }
    foreach side {max min} {
        report_wns -$side
        report_tns -$side
    }
}

# The router's markers in a report: their count, and the signal nets that
# they name. Supply nets are left out, since they keep their wires.
proc route_markers {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source $names {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    list [regexp -all {violation type} $text] [dict keys $nets]
}
