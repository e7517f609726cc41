# ============================================================================
# route.tcl : fill, detailed route, antennas and extraction
# ============================================================================

source flow/setup.tcl
# The partition routes from its shift repair on global routes, the top from
# its global route.
load_stage [expr {[info exists env(FROM)] ? $env(FROM) : "7_groute"}]
read_clocked_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Rows are filled before routing, so that the router sees the decap cells'
# metal. The wide decaps go first and keep the count of fill instances down.
# Every threshold is listed, since each flavour of cell takes fill of its own.
set fill_cells {}
foreach vt {R L SL} {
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

# Where markers are left, the signal nets named in them lose their wires and
# are routed again around what is now in place, up to three times
# (route_markers in setup.tcl). Any marker left after that stops the flow.
set block [ord::get_db_block]
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [route_markers $build/8_route_drc.rpt] markers nets
    puts "route pass $pass: $markers markers on [llength $nets] signal nets"
    if {$markers == 0 || ![llength $nets]} break
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/8_route_drc.rpt -verbose 1
}

lassign [route_markers $build/8_route_drc.rpt] markers nets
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
# router's patches. The timing ECO (eco.tcl) makes the final stage.
save_stage 8_route

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef
report_clock_latency -digits 1
report_clock_skew -digits 1
report_slack "routed, extracted"
