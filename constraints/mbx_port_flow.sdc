# ============================================================================
# mbx_port_flow.sdc : partition constraints for the layout flow
# ============================================================================

# Drive-mode clocks with scan_en and scan_mode free, so that both shift and
# functional paths get repaired.

set core_period 1111.1
set port_period 3200.0
source constraints/mbx_port_clocks.sdc
source constraints/mbx_port_ports.sdc

# scan_en is quasi-static in functional timing; it reaches every scan enable
# and clock gate test pin within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
# scan_en changes only between shift and capture, so it has no hold relation.
set_false_path -hold -from [get_ports scan_en]

source constraints/mbx_port_drivers.sdc
