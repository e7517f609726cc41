# ============================================================================
# mbx_port_parked.sdc : partition constraints, parked mode
# ============================================================================

set core_period 4444.4
set port_period 8000.0
source constraints/mbx_port_clocks.sdc

# Functional mode: scan is held off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/mbx_port_ports.sdc
source constraints/mbx_port_drivers.sdc
