# ============================================================================
# views.tcl : abstract and timing view of the placed partition
# ============================================================================

source flow/setup.tcl
load_stage 5_place
read_sdc constraints/${level}_views.sdc
estimate_parasitics -placement

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold at the top.
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
