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
set tech_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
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
    foreach vt {RVT LVT} {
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
