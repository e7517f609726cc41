# ============================================================================
# darkhan_mbx_clocks.sdc : top clocks, uncertainty, derates and leg query
# ============================================================================

set periods {
    core_pll  1111.1
    core_aon  4444.4
    pcie_clk  2000.0
    scan_clk 10000.0
}
foreach port {0 1 2 3 4 5 6 7} {
    dict set periods eth10g_clk_$port 3200.0
    dict set periods eth1g_clk_$port  8000.0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
foreach name $clocks {
    set period [dict get $periods $name]
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
    set_clock_uncertainty -hold  10                      [get_clocks $name]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Root legs
# ----------------------------------------------------------------------------
# A leg's gate is the clock gate of the root whose clock pin traces back to
# the source port through buffers alone. Its enable pin is returned, for the
# mode files to hold a deselected leg at 0.
proc leg_enable {root source} {
    foreach gate [get_cells -hierarchical "${root}*" -filter "ref_name =~ ICG*"] {
        set pin [get_pins [get_full_name $gate]/CLK]
        for {set step 0} {$step < 64} {incr step} {
            set net  [get_nets -of_objects $pin]
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port]} {
                if {[get_full_name $port] eq $source} {
                    return [get_pins [get_full_name $gate]/ENA]
                }
                break
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
        }
    }
    error "no clock gate of $root is clocked from $source"
}

# The release input of every leg of a root: the AND after each leg's gate.
proc leg_release_pins {root} {
    get_pins -of_objects [get_cells -hierarchical "${root}*u_leg_release*" -filter "ref_name =~ AND2*"] -filter "name == B"
}
