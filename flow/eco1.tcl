# ============================================================================
# eco1.tcl : ECO 1, stream valid held low by the PCIe reset
# ============================================================================

# The released top's routed database gains one AND gate in front of the
# output buffer of pcie_tx_valid. Its second input is the PCIe reset
# synchronizer's output. Every start cell keeps its place; only the fill
# under the new gate is taken out and put back around it.

source flow/setup.tcl
read_db $env(START)
source $platform/setRC.tcl
set_dont_use $barred_cells
read_clocked_constraints
read_spef [file rootname $env(START)].spef

set block [ord::get_db_block]
set units [$block getDefUnits]
report_slack "released top, before ECO 1"

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

# port buffer and its input net
set port_net    [[$block findBTerm pcie_tx_valid] getNet]
set port_buffer [driver_of $port_net]
set buffer_pin  [$port_buffer findITerm A]
set valid_net   [$buffer_pin getNet]
puts "eco1: port buffer [$port_buffer getName] ([[$port_buffer getMaster] getName]), valid net [$valid_net getName]"

# The synchronizer's flop has only an inverted output, so its tree is
# followed through buffers and inverters, and only nets that carry the
# synchronizer's own polarity (high out of reset) are taken.
set sync_flop ""
foreach inst [$block getInsts] {
    if {[string match {u_pcie_reset.reset_stage2*} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set sync_flop $inst
    }
}
if {$sync_flop eq ""} {
    error "no flop of u_pcie_reset.reset_stage2 in the database"
}
set queue {}
foreach iterm [$sync_flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set inverted [string equal [[$iterm getMTerm] getName] QN]
        lappend queue [list [$iterm getNet] $inverted]
    }
}
set reset_net ""
set reset_distance 0
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    if {!$inverted} {
        set reach [distance [driver_of $net] $port_buffer]
        if {$reset_net eq "" || $reach < $reset_distance} {
            set reset_net $net
            set reset_distance $reach
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} continue
        if {[string match BUF* $master]} {
            lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
            lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
}
if {$reset_net eq ""} {
    error "no net of the PCIe reset synchronizer carries its output's polarity"
}
puts [format "eco1: reset net %s, driven %.1f um from the port buffer" [$reset_net getName] [expr {double($reset_distance) / $units}]]

# ----------------------------------------------------------------------------
# Gate and nets
# ----------------------------------------------------------------------------
# start cells, to count the new ones
set names_before {}
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}

global_route -start_incremental

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate        [odb::dbInst_create $block $gate_master eco1_valid_gate]
set gated_net   [odb::dbNet_create $block eco1_valid_gated]
# The port buffer is kept from repair, so its hold is lifted for the
# reconnection alone.
$port_buffer setDoNotTouch 0
$buffer_pin disconnect
$buffer_pin connect $gated_net
$port_buffer setDoNotTouch 1
[$gate findITerm A] connect $valid_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated_net
global_connect

# ----------------------------------------------------------------------------
# Placement beside the port buffer
# ----------------------------------------------------------------------------
# The rows by the east edge are full of port buffers and hold buffers, and
# their nearest gap wide enough for the gate lies about 3.5 um away. Fill
# within 8 um and two rows of the port buffer is taken out, the gate is
# legalized with every other cell locked, and the gaps are filled again.
lassign [$port_buffer getLocation] buffer_x buffer_y
set window [expr {8 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $buffer_x) <= $window && abs($y - $buffer_y) <= 2 * $row_height} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
$gate setLocation $buffer_x $buffer_y
$gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
lassign [$gate getLocation] gate_x gate_y
puts [format "eco1: gate %s placed at (%.3f, %.3f) um, %d fill cells taken out" [$gate getName] \
    [expr {double($gate_x) / $units}] [expr {double($gate_y) / $units}] $fill_removed]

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
# Incremental route
# ----------------------------------------------------------------------------
# The two nets that gained or lost a pin lose their wires; the new net has
# none yet.
foreach net [list $valid_net $reset_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -verbose

set report $build/9_eco1_drc.rpt
detailed_route -output_drc $report -verbose 1
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [route_markers $report] markers nets
    puts "eco1: route pass $pass, $markers markers on [llength $nets] signal nets"
    if {$markers == 0 || ![llength $nets]} break
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $report -verbose 1
}
lassign [route_markers $report] markers nets
if {$markers > 0} {
    error "$markers router violations remain after ECO 1 ($report)"
}
set antenna_faults [check_antennas -report_file $build/9_eco1_antenna.rpt]
puts "eco1: antenna violations $antenna_faults"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
set added 0
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]] && ![dict exists $names_before [$inst getName]]} {
        incr added
    }
}
puts "eco1: $added cells added beside fill, nets routed anew: [$valid_net getName] [$reset_net getName] [$gated_net getName]"

# The timing ECO stage takes the database from here, as it takes the
# routed database of a level.
save_stage 8_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef
report_slack "ECO 1, routed and extracted"
foreach pin {A B} {
    report_checks -through [get_pins eco1_valid_gate/$pin] -path_delay max -digits 1
    report_checks -through [get_pins eco1_valid_gate/$pin] -path_delay min -digits 1
}
puts [format "eco1: after, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
