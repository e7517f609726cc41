# ============================================================================
# shift_groute.tcl : shift-mode hold repair on global routes (partition)
# ============================================================================

# The partition's shift crossings are timed as one clock against the top's
# difference between its two clock pins. Their hold was repaired only at
# placement, and the wire estimates of global routing took up to 12 ps of
# that margin, so the bound could not follow the top's arrivals. This
# session repairs shift hold again on the global routes, after the drive
# mode's repair, and before detailed routing.

source flow/setup.tcl
load_stage 7_groute

# A session reads one mode, as in hold_modes.tcl.
set ::clock_tree_built 1
read_sdc constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]

global_route -verbose -congestion_report_file $build/7_shift_congestion.rpt
estimate_parasitics -global_routing
report_slack "shift at global route, before repair"

global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/7_shift_congestion.rpt

estimate_parasitics -global_routing
report_slack "shift at global route, after repair"

save_stage 7_shift
