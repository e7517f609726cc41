# ============================================================================
# groute.tcl : global route and repair on routed wire estimates
# ============================================================================

source flow/setup.tcl
load_stage 6_modes
read_clocked_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $build/7_congestion.rpt
estimate_parasitics -global_routing
report_slack "at global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
if {$level eq "darkhan_mbx"} {
    buffer_bare_inputs
}
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/7_congestion.rpt

estimate_parasitics -global_routing
report_clock_latency -digits 1
report_slack "after repair at global route"

save_stage 7_groute
