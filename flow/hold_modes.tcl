# ============================================================================
# hold_modes.tcl : hold repair against one more mode's constraints
# ============================================================================

source flow/setup.tcl
set mode $env(MODE)
load_stage $env(FROM)

# A session reads one mode. The layout tool cannot drop constraints once
# read, and the legs that one mode holds off are those that another runs.
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "$mode, before repair"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Setup in this mode is left to the repair's own guard. Drive mode has the
# shortest periods and is repaired again at global route.
repair_timing -hold -hold_margin 10
if {$level eq "darkhan_mbx"} {
    buffer_bare_inputs
}
detailed_placement
check_placement

estimate_parasitics -placement
report_slack "$mode, after repair"

save_stage $env(TO)
