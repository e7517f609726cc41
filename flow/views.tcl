# ============================================================================
# views.tcl : abstract, timing views and parasitics of a routed level
# ============================================================================

source flow/setup.tcl
load_stage final
set ::clock_tree_built 1

set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : $build}]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Mode constraints, written flat
# ----------------------------------------------------------------------------
# The port budgets are resolved against this layout's mean clock arrival at
# the corner of the session, from the parasitics that the views session of
# that corner wrote.
if {[info exists env(MODE)]} {
    read_spef $views_dir/${level}_$corner.spef

    # The top's register port is timed from its own request register, as in
    # the flow, because this tool's search for the mean core_aon arrival also
    # finds core_pll registers behind the held-off leg.
    if {$level eq "darkhan_mbx"} {
        set aon_reference [lindex [get_pins -hierarchical {u_reg_block.request_we*/CLK}] 0]
    }
    read_sdc constraints/${level}_$env(MODE).sdc
    write_sdc -digits 4 $views_dir/${level}_$env(MODE).sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing view and abstract
# ----------------------------------------------------------------------------
read_sdc constraints/${level}_views.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold at the top.
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction. The timing view above keeps its own extraction without
# couplings, so its arcs do not change when the parasitics are written.
if {[info exists env(WRITE_SPEF)] && $env(WRITE_SPEF)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views_dir/${level}_$corner.spef
}
