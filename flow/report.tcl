# ============================================================================
# report.tcl : placed timing and constraint checks
# ============================================================================

source flow/setup.tcl
load_stage 5_place
read_sdc $env(REPORT_SDC)
estimate_parasitics -placement

set out $build/6_report
file mkdir $out
set failures {}

# ----------------------------------------------------------------------------
# Setup slack by clock
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary "constraints $env(REPORT_SDC), corner $corner, placement parasitics"
puts $summary [format "%-16s %10s" clock "wns (ps)"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set ends [concat [all_registers -clock $clock -data_pins] [all_outputs]]
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 1000 -sort_by_slack] {
        if {[get_name [$path endpoint_clock]] ne $clock} continue
        set worst [expr {[$path slack] * 1e12}]
        break
    }
    puts $summary [format "%-16s %10s" $clock [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}
set counts {logic 0 taps 0 macros 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [expr {[$master isBlock] ? "macros" : [string match TAPCELL* [$master getName]] ? "taps" : "logic"}]
}
puts $summary [format "cells %d, taps %d, macros %d" {*}[dict values $counts]]
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $out/hold_paths.txt
report_wns > $out/wns.txt
report_tns >> $out/wns.txt

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# The timer lists endpoints that only set_max_delay reaches, from inputs that
# have no clock, among the unconstrained ones; those with a timed path count
# as constrained here, as they do at sign-off.
check_setup -verbose > $out/check_setup.txt
check_setup -verbose -loops -no_clock > $out/loops_and_clocks.txt
if {[file size $out/loops_and_clocks.txt] > 0} {
    lappend failures "loops or unclocked registers ($out/loops_and_clocks.txt)"
}

check_setup -verbose -unconstrained_endpoints > $out/unconstrained_listed.txt
set stream [open $out/unconstrained_listed.txt]
set untimed {}
foreach line [split [read $stream] \n] {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {![llength [find_timing_paths -path_delay max -to $object]]} {
        lappend untimed $name
    }
}
close $stream
set stream [open $out/unconstrained.txt w]
puts $stream [join $untimed \n]
close $stream
if {[llength $untimed]} {
    lappend failures "[llength $untimed] unconstrained endpoints ($out/unconstrained.txt)"
}

# ----------------------------------------------------------------------------
# Supplies and macros
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.txt}]} {
        lappend failures "supply $net is not connected ($out/grid_$net.txt)"
    }
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set area [$other getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -report_file_name $out/placement.txt}]} {
    lappend failures "placement is not legal ($out/placement.txt)"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
