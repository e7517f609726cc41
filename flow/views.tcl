# ============================================================================
# views.tcl : abstract and timing view of the routed partition
# ============================================================================

source flow/setup.tcl
load_stage final
set ::clock_tree_built 1
read_sdc constraints/${level}_views.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold at the top.
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
