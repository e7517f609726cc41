# ============================================================================
# scan_swap.tcl : plain flops to scan flops, by odb
# ============================================================================

source flow/setup.tcl
load_stage 3_grid

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en and SI left for stitching. Synchronizer stages stay plain: a chain through a first stage would give
# it a second reader. Flops with an asynchronous reset have no scan twin.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    if {[string match *sync_stage* [$inst getName]]} {
        incr kept
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# Every clock gate outside the clock roots passes the clock while scan_en is
# high, so that shift reaches the registers behind it. Gates that synthesis
# adds for shared enables come with their test enable tied low. The roots'
# leg gates keep theirs low, since a leg must never be forced on.
set gates_tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(core|aon|pcie|port)_root} [$inst getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_tied
}
set idle_ties {}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set only [lindex [$net getITerms] 0]
        if {[string match TIE* [[[$only getInst] getMaster] getName]]} {
            lappend idle_ties [list [$only getInst] $net]
        }
    }
}
foreach tie $idle_ties {
    lassign $tie inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect

puts "scan flops $swapped, synchronizer flops left plain $kept, clock gates given scan_en $gates_tied"
save_stage 4_scan
