# ============================================================================
# route.tcl : fill, detailed route, antennas and extraction
# ============================================================================

source flow/setup.tcl
load_stage 7_groute
read_clocked_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Rows are filled before routing, so that the router sees the decap cells'
# metal. The wide decaps go first and keep the count of fill instances down.
# Both thresholds are listed, since rows of LVT cells take LVT fill.
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/8_route_drc.rpt -verbose 1

# The router lists what it could not clear; any marker stops the flow here.
set report [open $build/8_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers > 0} {
    error "$markers router violations remain ($build/8_route_drc.rpt)"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so the check is kept
# for a change of kit and is expected to find nothing.
set antenna_faults [check_antennas -report_file $build/8_antenna.rpt]
puts "antenna violations $antenna_faults"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_latency -digits 1
report_clock_skew -digits 1
report_slack "routed, extracted"
