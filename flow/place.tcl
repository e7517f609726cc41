# ============================================================================
# place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/setup.tcl
load_stage 4_scan
read_flow_constraints

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
if {$level eq "darkhan_mbx"} {
    source flow/darkhan_mbx_clock.tcl
    place_clock_roots
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Ports are timed against the tree still to come, so that the budgets at
# the pins read as they will after clock tree synthesis.
# The partition's cells fill most of its fixed outline, so its target
# density stands 5 points above its utilization, which spreads it evenly.
set placement_density 0.70
if {$level eq "mbx_port"} {
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
    set placement_density [expr {max($placement_density, $utilization + 0.05)}]
    puts [format "utilization %.1f%%, placement density %.2f" [expr {100 * $utilization}] $placement_density]
}
global_placement -timing_driven -virtual_cts -density $placement_density

# ----------------------------------------------------------------------------
# Scan chains, stitched by location
# ----------------------------------------------------------------------------
# Each chain keeps to one clock domain, named by the clock port that its
# flops trace back to through buffers, clock gates and the root's first
# inputs. In the partition, chains 0 and 1 run in the port domain and 2 and
# 3 in the core domain. At the top, six chains run on the core clock and one
# each on the register and PCIe clocks.
set chain_plan [dict get {
    mbx_port {
        ports  {scan_in scan_out}
        chains {0 port_clk 1 port_clk 2 core_clk 3 core_clk}
    }
    darkhan_mbx {
        ports  {scan_in_top scan_out_top}
        chains {0 core_pll 1 core_pll 2 core_pll 3 core_pll 4 core_pll 5 core_pll 6 core_aon 7 pcie_clk}
    }
} $level]
lassign [dict get $chain_plan ports] chain_in chain_out
set chain_plan [dict get $chain_plan chains]

set block [ord::get_db_block]

proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach name {CLK A} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Each domain's flops are cut into one horizontal band per chain. A chain
# runs east through the lower half of its band and back west through the
# upper half, so that it starts and ends by the scan pins on the west edge.
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port [$inst findITerm CLK]] [list $x $y $inst]
}

dict for {domain flops} $domains {
    set chains [lsort -integer [dict keys [dict filter $chain_plan value $domain]]]
    if {![llength $chains]} {
        error "no scan chain is planned for [llength $flops] flops of domain '$domain'"
    }
    set flops [lsort -integer -index 1 $flops]
    set share [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]

    foreach chain $chains {
        set band  [lrange $flops 0 [expr {$share - 1}]]
        set flops [lrange $flops $share end]
        set half  [expr {[llength $band] / 2}]
        set eastward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set westward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        set members  [lmap flop [concat $eastward $westward] { lindex $flop 2 }]

        set previous [[$block findBTerm "$chain_in\[$chain\]"] getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block $flop]
        }

        # The RTL ties the scan output low; the tie cell goes with its net.
        set out  [$block findBTerm "$chain_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
        puts "chain $chain ($domain): [llength $members] flops"
    }
}

# ----------------------------------------------------------------------------
# Repair of the stitched design
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the level's pins
# see one known load and drive. The chain wires and the scan enable tree are
# new since placement began.
buffer_ports -inputs -outputs

# Timing repair removes buffers that it finds idle, and these must stay.
set_dont_touch [get_cells -quiet {input* output*}]
estimate_parasitics -placement
repair_design
repair_timing -setup
if {$level eq "darkhan_mbx"} {
    buffer_bare_inputs
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement

save_stage 5_place
write_verilog $build/5_place.v
