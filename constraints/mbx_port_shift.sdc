# ============================================================================
# mbx_port_shift.sdc : partition constraints, scan shift
# ============================================================================

set core_period 10000.0
set port_period 10000.0
source constraints/mbx_port_clocks.sdc

# Shift: the scan flops take their SI input. The enable is held on their SE
# pins, not on the port, so that no clock gate's test enable is held at 1.
# The synthesized netlist has no scan flops yet.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

source constraints/mbx_port_ports.sdc

# scan_en and scan_mode reach both domains, on the one scan clock.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_half            $scan_controls
set_input_delay {*}$core_clock -min 0                     $scan_controls
set_input_delay {*}$port_clock -max $port_half -add_delay $scan_controls
set_input_delay {*}$port_clock -min 0          -add_delay $scan_controls

source constraints/mbx_port_drivers.sdc
