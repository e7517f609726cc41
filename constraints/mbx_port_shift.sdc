# ============================================================================
# mbx_port_shift.sdc : partition constraints, scan shift
# ============================================================================

set core_period 10000.0
set port_period 10000.0
source constraints/mbx_port_clocks.sdc

# ----------------------------------------------------------------------------
# Skew between the clock pins
# ----------------------------------------------------------------------------
# Both pins carry scan_clk, core_clk from the core root at the spine centre
# and port_clk from the port root beside the partition, so the crossings are
# timed as one clock. core_clk takes the midpoint of the top's worst
# differences as source latency, and the hold uncertainty between the two
# clocks adds half their range in each direction. Every instance and corner
# of the generated table then lies inside the bound.
source constraints/mbx_port_shift_latency.sdc
set crossings_synchronous 1
set pin_offset [expr {($shift_port_to_core - $shift_core_to_port) / 2}]
set pin_range  [expr {($shift_port_to_core + $shift_core_to_port) / 2}]

# The partition is built before the top that it goes into, and the worst
# differences moved by up to 18 ps between two builds of the top, so both
# directions carry 20 ps more.
set top_rebuild_margin 20.0
set pin_range [expr {$pin_range + $top_rebuild_margin}]

set_clock_latency -source $pin_offset [get_clocks core_clk]
set_clock_uncertainty -hold [expr {10 + $pin_range}] -from [get_clocks port_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {10 + $pin_range}] -from [get_clocks core_clk] -to [get_clocks port_clk]

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------
# Shift: the scan flops take their SI input. The enable is held on their SE
# pins, not on the port, so that no clock gate's test enable is held at 1.
# The synthesized netlist has no scan flops yet.
set scan_cells   [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
set scan_enables [get_pins -quiet -of_objects $scan_cells -filter "name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables

    set scan_names {}
    foreach cell $scan_cells {
        dict set scan_names [get_full_name $cell] 1
    }
    foreach clock {core_clk port_clk} {
        set domain_cells [lmap cell [all_registers -clock $clock -cells] {
            expr {[dict exists $scan_names [get_full_name $cell]] ? $cell : [continue]}
        }]
        set scan_data($clock) [get_pins -of_objects $domain_cells -filter "name == D"]
    }

    # With SE at 1 the scan flop's next state depends on SI alone, so the
    # crossings hold no shift data at a scan flop's D pin. Their hold there
    # would only pad the staging FIFO's read path and the configuration
    # words, which drive and parked use. Setup keeps the crossings' bound.
    set_false_path -hold -from [get_clocks port_clk] -to $scan_data(core_clk)
    # The same for the crossings from core_clk into the port domain.
    set_false_path -hold -from [get_clocks core_clk] -to $scan_data(port_clk)
}

source constraints/mbx_port_ports.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------
# scan_en and scan_mode reach both domains, on the one scan clock.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_half            $scan_controls
set_input_delay {*}$core_clock -min 0                     $scan_controls
set_input_delay {*}$port_clock -max $port_half -add_delay $scan_controls
set_input_delay {*}$port_clock -min 0          -add_delay $scan_controls

source constraints/mbx_port_drivers.sdc
