# ============================================================================
# setup.tcl : libraries and settings shared by every stage
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set level    $env(LEVEL)
set build    $env(BUILD)
set corner   [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------
set tech_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [expr {[info exists env(MACRO_LEFS)] ? $env(MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists env(MACRO_LIBS)] ? $env(MACRO_LIBS) : ""}]

# RVT first, as in synthesis.
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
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
